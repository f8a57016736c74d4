# A spare NOR2 loses its dont_touch, so that repair could remove or resize it
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match spare_*_nor2x1_* [$inst getName]] } {
    $inst setDoNotTouch 0
    break
  }
}
