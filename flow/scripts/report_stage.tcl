# Timing, area and cell count of a saved step, at one corner

set corner $::env(CORNERS)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(REPORT_ODB)
set tree [expr { $::env(REPORT_TREE) == 1 }]
if { $tree } {
  set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
if { $tree } {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Routed stages are extracted and read back, so that the timer sees exactly what the SPEF holds
switch $::env(REPORT_PARASITICS) {
  extracted {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file rootname $::env(REPORT_ODB)]_$corner.spef
    write_spef $spef
    read_spef $spef
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  default {
    estimate_parasitics -placement
  }
}

puts "Corner $corner"
foreach { name value } [list setup_wns [sta::worst_slack_cmd max] setup_tns [sta::total_negative_slack_cmd max] \
    hold_wns [sta::worst_slack_cmd min] hold_tns [sta::total_negative_slack_cmd min]] {
  puts [format "%s_ps %.1f" $name [expr { $value * 1e12 }]]
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  if { ![string match lclk_* $name] || $name eq "lclk_0" } {
    report_checks -path_delay max -group_path_count 1 -format end -path_group $name -digits 1
  }
}

# Clock insertion and skew, macros' own trees included, then per lane over its capture flops
if { $tree } {
  report_clock_latency -include_internal_latency -digits 1
  report_clock_skew -include_internal_latency -digits 1
  report_clock_skew -hold -include_internal_latency -digits 1

  # Mean, earliest and latest arrival at the level's own registers, macros left out
  foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
      if { [get_property [get_property $pin instance] is_macro] } { continue }
      lappend arrivals [expr { ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2 }]
    }
    if { [llength $arrivals] } {
      puts [format "register_clock %s mean_ps %.1f range_ps %.1f to %.1f registers %d" [get_name $clock] \
        [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }] [tcl::mathfunc::min {*}$arrivals] \
        [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
    }
  }

  # Clock pins of the partitions and SRAMs at the top; a partition adds its own insertion
  foreach pin [get_pins -quiet {u_chan*/cclk *u_macro/clk}] {
    puts [format "macro_clock %s arrival_ps %.1f to %.1f" [get_full_name $pin] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }

  foreach clock [get_clocks lclk_*] {
    set lane [string range [get_name $clock] 5 end]
    set half [expr { [get_property $clock period] / 2 }]
    set latencies {}
    foreach pin [get_pins -quiet "*u_rx.rise_capture*/CLK"] {
      if { [get_name $clock] in [lmap c [get_property $pin clocks] { get_name $c }] } {
        lappend latencies [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
      }
    }
    foreach pin [get_pins -quiet "*u_rx.fall_capture*/CLK"] {
      if { [get_name $clock] in [lmap c [get_property $pin clocks] { get_name $c }] } {
        lappend latencies [expr { [get_property $pin arrival_max_fall] - $half }] \
          [expr { [get_property $pin arrival_min_fall] - $half }]
      }
    }
    if { [llength $latencies] } {
      set low [tcl::mathfunc::min {*}$latencies]
      set high [tcl::mathfunc::max {*}$latencies]
      puts [format "lane_capture %s insertion_ps %.1f to %.1f skew_ps %.1f flops %d" [get_name $clock] \
        $low $high [expr { $high - $low }] [expr { [llength $latencies] / 2 }]]
    }
  }
}

set cells 0
set cell_area 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" } { continue }
  incr cells
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}
set core [$block getCoreArea]
puts "cells $cells"
puts [format "cell_area_um2 %.1f" $cell_area]
report_design_area

foreach group {max min} {
  report_checks -path_delay $group -group_path_count 3 -format end -digits 1
  report_checks -path_delay $group -fields {fanout cap slew} -digits 1
}
report_check_types -max_slew -max_capacitance -violators -digits 1
