# After the clock tree: port budgets against it, SRAM clocks onto the tree, timing repair

# The constraints read again with the tree in place, so that every port budget counts from the
# register nearest the mean arrival. This comes before the SRAM clock gates rejoin the tree,
# because the router's timer does not take the SRAMs for macros here and could pick an SRAM's
# clock pin as the reference, which sign-off never does.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)

# SRAM clock gates, off during the tree build. A gate and its pin buffer take longer than a leaf
# buffer, so each gate is tapped higher up the tree of the register picked for it, on the net whose
# arrival plus the gate's own delay comes nearest that register's arrival. The macro is then
# clocked with the registers that launch into it and capture from it.
set_propagated_clock [all_clocks]
if { [info exists ::sram_gate_taps] } {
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

  proc clock_pin_arrival { inst_name pin_name } {
    return [get_property [get_pins $inst_name/$pin_name] arrival_max_rise]
  }

  foreach pair $::sram_gate_taps {
    lassign $pair gate_name register
    set gate [$block findInst $gate_name]
    set gate_clock [$gate findITerm CLK]
    set path [tree_path $block $register]
    set target [clock_pin_arrival $register CLK]

    # The gate's own delay, measured on the register's leaf net
    $gate_clock connect [lindex $path 0 0]
    estimate_parasitics -placement
    set buffer_pin [lindex [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if { [$iterm isInputSignal] } { set iterm } else { continue } }] 0]
    set buffer [[$buffer_pin getInst] getName]
    set macro_pin [lindex [lmap iterm [[[[$buffer_pin getInst] findITerm Y] getNet] getITerms] {
      if { [$iterm isInputSignal] } { set iterm } else { continue } }] 0]
    set macro_name [[$macro_pin getInst] getName]
    set gate_delay [expr { [clock_pin_arrival $macro_name clk] - [clock_pin_arrival $gate_name CLK] }]

    set best {}
    foreach level $path {
      lassign $level net arrival
      set error [expr { abs($arrival + $gate_delay - $target) }]
      if { $best eq {} || $error < [lindex $best 1] } { set best [list $net $error] }
    }
    $gate_clock disconnect
    $gate_clock connect [lindex $best 0]
    estimate_parasitics -placement
    puts [format "Clock: %s tapped on %s beside %s, macro %.1f ps against register %.1f ps" \
      $gate_name [[lindex $best 0] getName] $register [clock_pin_arrival $macro_name clk] $target]
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
