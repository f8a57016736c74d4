# A spare flop is set dont_touch, which would stop the tree builder
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match spare_*_dffhqnx1_* [$inst getName]] } {
    $inst setDoNotTouch 1
    break
  }
}
