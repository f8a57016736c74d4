# A spare NAND2 loses its B input, which then floats
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match spare_*_nand2x1_* [$inst getName]] } {
    [$inst findITerm B] disconnect
    break
  }
}
