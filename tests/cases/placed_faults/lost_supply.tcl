# One cell's power pin is left off the VDD net
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE" } {
    [$inst findITerm VDD] disconnect
    break
  }
}
