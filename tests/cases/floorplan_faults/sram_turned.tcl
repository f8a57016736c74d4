# A weight bank stands in N with its pins facing west, away from the slice logic
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram7_128x64" } {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}
