# Flat timing of the top with its four partition copies, for one mode and one corner a session
# Run with MODE (func or shift), CORNER (slow or fast), LEFS, NETLISTS (the partition's, then the
# top's), SPEFS as INSTANCE=FILE (an empty instance for the top's own), TOP_SDC (the top's
# constraints as its sign-off run read them in this mode and corner), GRADE and REPORT. SPEFS = none
# runs without parasitics as a trial, and then always fails.

set mode $::env(MODE)
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set flavor [dict get {slow SS fast FF} $corner]

# Libraries of the corner, the SRAMs last because their views are in ns
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${flavor}_nldm_2*.lib*]] {
      read_liberty $lib
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach netlist $::env(NETLISTS) {
  if { ![file readable $netlist] } {
    puts "FAIL flat timing $mode $corner: no netlist $netlist"
    exit 1
  }
  read_verilog $netlist
}
link_design -hier hayle_stc

# Parasitics of each level, the partitions' under their instances
set trial [expr { $::env(SPEFS) eq "none" }]
if { !$trial } {
  foreach entry $::env(SPEFS) {
    lassign [split $entry =] instance spef
    if { ![file readable $spef] } {
      puts "FAIL flat timing $mode $corner: no parasitics $spef"
      exit 1
    }
    if { $instance eq "" } {
      read_spef $spef
    } else {
      read_spef -path $instance $spef
    }
  }
}

# The top's constraints as its sign-off run read them, so that every port budget counts from the
# register that sign-off picked among the top's own registers. Chosen afresh here, the mean would
# take in the partitions' registers as well and move the reference, and with it the budgets that
# the top's standalone SDCs hand over. The sign-off run writes them in ns.
if { ![info exists ::env(TOP_SDC)] || ![file readable $::env(TOP_SDC)] } {
  puts "FAIL flat timing $mode $corner: no constraints of the top's sign-off run"
  exit 1
}
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $::env(TOP_SDC)
set_cmd_units -time ps -capacitance fF -resistance kohm
set_propagated_clock [all_clocks]

# The partition's own constraints. Their patterns match the cells of all four copies, which the
# flat design names u_chan0/ to u_chan3/ and no top cell matches. In the flat design the
# clocks, port budgets and case analysis are the top's, so the partition's commands on its ports
# and clocks are dropped: those objects come back empty, and a command given an empty list is
# skipped. What stays is what names its cells and pins: the crossings and the duty-cycle margin.
set guarded {create_clock set_input_delay set_output_delay set_driving_cell set_load set_case_analysis
  set_clock_uncertainty set_max_delay set_false_path set_multicycle_path}
foreach command $guarded {
  rename $command partition_$command
  proc $command { args } [string map [list COMMAND $command] {
    if { {} in $args } { return }
    partition_COMMAND {*}$args
  }]
}
foreach command {get_ports get_clocks all_inputs all_outputs} {
  rename $command partition_$command
  proc $command { args } { return {} }
}
rename source partition_source
proc source { file } {
  if { $file ne "/opt/signoff/sdc.tcl" } { uplevel 1 [list partition_source $file] }
}
proc at_mean_arrival { clock } { return [list -clock $clock] }

set grade [expr { [info exists ::env(GRADE)] && $::env(GRADE) ne "1120" ? "_$::env(GRADE)" : "" }]
read_sdc constraints/stc_channel${grade}_${mode}.sdc
read_sdc constraints/stc_channel.sdc

foreach command [concat $guarded {get_ports get_clocks all_inputs all_outputs source}] {
  rename $command {}
  rename partition_$command $command
}
rename at_mean_arrival {}

# A planted fault from tests/cases, for the check's own test
if { [info exists ::env(FAULT_TCL)] && $::env(FAULT_TCL) ne "" } {
  source $::env(FAULT_TCL)
}

# Setup and hold
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
with_output_to_variable paths {
  report_tns
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
}
set report [open $::env(REPORT) w]
puts $report $paths
close $report

# SRAM pins: the macros' clock arrivals, and the worst slack at their inputs, which the gates' place in
# the tree decides
set sram_clocks {}
set sram_inputs {}
foreach cell [get_cells -filter "ref_name =~ fakeram*" *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if { [get_property $pin is_clock] } {
      lappend sram_clocks [get_property $pin arrival_max_rise]
    } else {
      lappend sram_inputs $pin
    }
  }
}
if { [llength $sram_clocks] != 12 || [llength $sram_inputs] == 0 } {
  puts "FAIL flat timing $mode $corner: [llength $sram_clocks] SRAM clock pins and [llength $sram_inputs] inputs"
  exit 1
}
set sram_setup [tcl::mathfunc::min {*}[lmap pin $sram_inputs { get_property $pin slack_max }]]
set sram_hold [tcl::mathfunc::min {*}[lmap pin $sram_inputs { get_property $pin slack_min }]]
puts [format "note: SRAM clock pins %.1f to %.1f ps; over %d SRAM inputs setup %.1f ps, hold %.1f ps" \
  [tcl::mathfunc::min {*}$sram_clocks] [tcl::mathfunc::max {*}$sram_clocks] [llength $sram_inputs] \
  $sram_setup $sram_hold]

set summary [format "flat timing %s %s: setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
if { $trial } {
  puts "FAIL $summary, without parasitics (trial only)"
  exit 1
} elseif { $setup < 0 || $hold < 0 } {
  puts "FAIL $summary"
  exit 1
}
puts "ok   $summary"
