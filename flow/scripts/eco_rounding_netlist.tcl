# Release 1.2 logic edit on the released synthesized netlist, the reference of the layout's equivalence

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)

source [file dirname [info script]]/eco_rounding_edit.tcl
eco_rounding_edit $::env(LEVEL) 0

write_verilog $::env(OUT)
