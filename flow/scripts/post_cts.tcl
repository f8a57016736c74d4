# After the clock tree: port budgets against it, SRAM clocks onto the tree, timing repair

# The constraints read again with the tree in place, so that every port budget counts from the
# register nearest the mean arrival. This comes before the clock gates rejoin the tree,
# because the router's timer does not take the SRAMs for macros here and could pick an SRAM's
# clock pin as the reference, which sign-off never does.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)

# Clock gates, off during the tree build. A gate with the buffers behind it takes longer than a leaf
# buffer, so each gate is tapped higher up the tree of the register picked for it, on the net whose
# arrival plus the gate's own delay comes nearest that register's arrival. An SRAM is then clocked
# with the registers that launch into it and capture from it, and a gated register group with the
# rest of its slice.
set_propagated_clock [all_clocks]
if { [info exists ::gate_taps] } {
  set block [ord::get_db_block]

  # Nets from the register's clock pin up to its slice's tap, each with its arrival at SS
  proc tree_path { block register } {
    set path {}
    set iterm [[$block findInst $register] findITerm CLK]
    while { 1 } {
      set net [$iterm getNet]
      set driver {}
      foreach candidate [$net getITerms] {
        if { [$candidate isOutputSignal] } { set driver $candidate }
      }
      if { $driver eq {} } { break }
      set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      lappend path [list $net [get_property $pin arrival_max_rise]]
      set iterm [[$driver getInst] findITerm A]
      if { [string match cclk_t* [[$driver getInst] getName]] || $iterm eq "NULL" } { break }
    }
    return $path
  }

  # Clock pins behind a gate, through the buffers after it
  proc gate_sinks { gate } {
    set sinks {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while { [llength $nets] } {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } { continue }
        set inst [$iterm getInst]
        if { [string match BUF* [[$inst getMaster] getName]] } {
          set next [[$inst findITerm Y] getNet]
          if { $next ne "NULL" } { lappend nets $next }
        } else {
          lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    return $sinks
  }

  proc pin_arrival { name } {
    return [get_property [get_pins $name] arrival_max_rise]
  }

  foreach pair $::gate_taps {
    lassign $pair gate_name register
    set gate [$block findInst $gate_name]
    set gate_clock [$gate findITerm CLK]
    set path [tree_path $block $register]
    set target [pin_arrival $register/CLK]

    # The gate's own delay to the mean of its sinks, measured on the register's leaf net
    $gate_clock connect [lindex $path 0 0]
    estimate_parasitics -placement
    set sinks [gate_sinks $gate]
    set arrivals [lmap sink $sinks { pin_arrival $sink }]
    set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
    set gate_delay [expr { $mean - [pin_arrival $gate_name/CLK] }]

    set best {}
    foreach level $path {
      lassign $level net arrival
      set error [expr { abs($arrival + $gate_delay - $target) }]
      if { $best eq {} || $error < [lindex $best 1] } { set best [list $net $error] }
    }
    $gate_clock disconnect
    $gate_clock connect [lindex $best 0]
    estimate_parasitics -placement
    set arrivals [lmap sink $sinks { pin_arrival $sink }]
    puts [format "Clock: %s tapped on %s beside %s, %d sinks %.1f to %.1f ps against register %.1f ps" \
      $gate_name [[lindex $best 0] getName] $register [llength $sinks] [tcl::mathfunc::min {*}$arrivals] \
      [tcl::mathfunc::max {*}$arrivals] $target]
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
