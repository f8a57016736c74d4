# One scan flop loses its scan input, which cuts its chain in two
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    [$inst findITerm SI] disconnect
    break
  }
}
