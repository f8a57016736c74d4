# A spare flop's clock pin leaves its tie and floats, which no longer counts as a tied spare clock
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match spare_*_dffasrhqnx1_* [$inst getName]] } {
    [$inst findITerm CLK] disconnect
    break
  }
}
