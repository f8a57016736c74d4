# The last cluster is removed. The spare cell script placed it for the register group farthest from
# every other cluster, so that group is left without a cluster in reach.
set block [ord::get_db_block]
set last -1
foreach inst [$block getInsts] {
  if { [regexp {^spare_(\d+)_} [$inst getName] -> index] } {
    set last [expr { max($last, [scan $index %d]) }]
  }
}
set prefix [format "spare_%02d_*" $last]
foreach inst [$block getInsts] {
  if { [string match $prefix [$inst getName]] } { odb::dbInst_destroy $inst }
}
foreach net [$block getNets] {
  if { [string match $prefix [$net getName]] } { odb::dbNet_destroy $net }
}
