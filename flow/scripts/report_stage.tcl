# Timing, area and cell count of a saved step, at one corner

set corner $::env(CORNERS)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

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
