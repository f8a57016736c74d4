# Every spare cluster but the first is removed, so the register groups across the partition, which
# spans 77 um, have no cluster within reach, whatever margin the placement of the clusters left.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [regexp {^spare_(\d+)_} [$inst getName] -> index] && [scan $index %d] > 0 } {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if { [regexp {^spare_(\d+)_} [$net getName] -> index] && [scan $index %d] > 0 } {
    odb::dbNet_destroy $net
  }
}
