# Timing ECO on the routed database: repair on extracted parasitics, route only what changed, fill

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set spef $::env(ECO_OUT)/before.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

# Port budgets counted again from the mean arrival on the routed tree, as sign-off counts them. The
# reference registers that the constraints picked after the tree can lie tens of picoseconds from
# the routed mean, and a port path whose setup and hold both bind is then repaired against the
# wrong window.
if { [info exists ::env(ECO_BUDGETS_ROUTED)] && $::env(ECO_BUDGETS_ROUTED) } {
  set ::clock_tree_built 1
  read_sdc $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Each net's pins and their places, so that the nets that the repair touched can be found after it
proc net_pins { } {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } { continue }
    set members {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend members "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $members]
  }
  return $pins
}

set block [ord::get_db_block]
remove_fillers
set before [net_pins]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# Clock buffers of early port registers come before the repairs, which then count them
if { [info exists ::env(PORT_REGISTER_SKEW)] } {
  source [file dirname [info script]]/port_register_skew.tcl
}

repair_design_helper
repair_timing_helper

# Hold misses that the setup margin held back. The margin covers what placement estimates miss
# before routing; on extracted parasitics it is no longer needed, so hold may take setup slack down
# to the smaller ECO margin.
if { [info exists ::env(ECO_SETUP_SLACK_MARGIN)] } {
  set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_SLACK_MARGIN)
  repair_timing_helper -hold
}

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The router keeps the wires of every other net
set touched 0
dict for { name members } [net_pins] {
  if { [dict exists $before $name] && [dict get $before $name] eq $members } { continue }
  set net [$block findNet $name]
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "ECO: $touched nets touched"
global_route -end_incremental

detailed_route -output_drc $::env(ECO_OUT)/eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set spef $::env(ECO_OUT)/after.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set name [file tail [file rootname $::env(ECO_ODB)]]
write_db $::env(ECO_OUT)/$name.odb
write_sdc $::env(ECO_OUT)/$name.sdc
