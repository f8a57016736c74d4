# gatesyn script: one level at the slow corner (SS, 0.63 V, 100 C)

set top $::env(TOP)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out
set_thread_count $::env(THREADS)

# Libraries
set libs {}
foreach vt $::env(VTS) {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend libs {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]]
  }
}
# The macros come last, because the first file sets the time unit and theirs is in ns
lappend libs $lib_dir/fakeram7_128x64.lib $lib_dir/fakeram7_256x32.lib
read_liberty {*}$libs

# DFFHQx4 and DFFLQx4 have no scan twin, so the flops stay on the QN cells that do.
# Scan cells and clock gates come only from the layout's scan step and the RTL wrappers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG*}

set primary [string index [lindex $::env(VTS) 0] 0]
set_tie_cells -per_port -high [list TIEHIx1_ASAP7_75t_$primary H] -low [list TIELOx1_ASAP7_75t_$primary L]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VTS) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
flow_source $platform/setRC.tcl

# Design
set rtl_args {}
foreach module $::env(BLACKBOXES) { lappend rtl_args -blackbox $module }
read_rtl -top $top {*}$rtl_args {*}$::env(RTL)

# Registers keep the names and values of the RTL for the sign-off's register check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

read_sdc -read_dir /opt/signoff $::env(SDC)
if { ![llength [all_clocks]] } { error "$::env(SDC) defines no clock" }

# Clock gates that the RTL places stay, also those held open
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if { [llength $gates] } { set_dont_touch $gates }

# The reset synchronizers' bypass gates are instantiated so that the raw reset stays cut in
# functional mode; merged into one complex gate it would reach the logic again
set bypass [get_cells -quiet -hierarchical -filter "name =~ *u_reset_sync*u_* || name =~ *_reset*u_select || name =~ *_reset*u_pin_gate || name =~ *_reset*u_test_mode_inv"]
if { [llength $bypass] } { set_dont_touch $bypass }

synthesize -effort high

report_results > $out/results.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_cell_usage > $out/cells.rpt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
