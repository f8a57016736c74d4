# Fault for the ECO's route check: the new net into the cclk handshake reset synchronizer loses its wires
# Expect: routing violations in .*: [1-9]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [string match {u_core_handshake_reset.stage1$_DFF_*} [$inst getName]] && [[$inst getMaster] isSequential] } {
    odb::dbWire_destroy [[[$inst findITerm RESETN] getNet] getWire]
  }
}
