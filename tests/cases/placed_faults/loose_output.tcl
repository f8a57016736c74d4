# A register gains an output port that the constraints give no output delay
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    set port [odb::dbBTerm_create [[$inst findITerm QN] getNet] spare_flag]
    $port setIoType OUTPUT
    break
  }
}
