# Release 1.4 edit on the base's synthesized netlist, with the spares that the layout used under
# their layout names: the reference of the ECO's equivalence check

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
source [file dirname [info script]]/eco_handshake_edit.tcl
set block [ord::get_db_block]

# The layout edit lists each spare that it used and its cell, nand gate first
set file [open $::env(SPARES)]
set spares {}
foreach line [split [string trim [read $file]] \n] {
  lassign $line name master_name
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 927 "ECO: no cell $master_name."
  }
  lappend spares [odb::dbInst_create $block $master $name]
}
close $file
if { [llength $spares] != 2 } {
  utl::error FLW 928 "ECO: $::env(SPARES) lists [llength $spares] spares, not two."
}

eco_handshake_edit $block {*}$spares
write_verilog $::env(OUT)
