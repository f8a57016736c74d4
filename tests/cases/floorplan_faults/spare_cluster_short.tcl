# The first cluster's AOI22 is removed, so the cluster is one cell short of the mix
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match spare_00_*_aoi22x1_* [$inst getName]] } {
    odb::dbInst_destroy $inst
    break
  }
}
