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

  proc sinks_mean { sinks } {
    set arrivals [lmap sink $sinks { pin_arrival $sink }]
    return [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  }

  # Delay buffers in front of a gate's clock input, each beside the gate, the last driving it
  proc add_delay_buffer { block gate index } {
    set master [[ord::get_db] findMaster $::env(GATE_DELAY_BUFFER)]
    set gate_clock [$gate findITerm CLK]
    set input_net [$gate_clock getNet]
    set name gate_delay_${index}
    set buffer [odb::dbInst_create $block $master $name]
    lassign [$gate getLocation] x y
    $buffer setLocation [expr { $x - [$master getWidth] }] $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    $gate_clock disconnect
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $net
    $gate_clock connect $net
    return $buffer
  }

  proc remove_delay_buffer { buffer gate } {
    set gate_clock [$gate findITerm CLK]
    set net [$gate_clock getNet]
    set input_net [[$buffer findITerm A] getNet]
    $gate_clock disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $gate_clock connect $input_net
  }

  # Each gate is tapped on the tree level that brings the mean of its sinks nearest its register.
  # A level is 20 to 40 ps at SS, so where the nearest level leaves the sinks more than
  # GATE_TAP_TOLERANCE late, the level before it is tried with up to GATE_DELAY_BUFFERS delay
  # buffers in front of the gate, and the best of all is kept.
  set tolerance $::env(GATE_TAP_TOLERANCE)
  set buffer_index 0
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
    set gate_delay [expr { [sinks_mean $sinks] - [pin_arrival $gate_name/CLK] }]

    set best {}
    set early {}
    foreach level $path {
      lassign $level net arrival
      set error [expr { $arrival + $gate_delay - $target }]
      if { $best eq {} || abs($error) < abs([lindex $best 1]) } { set best [list $net $error] }
      if { $error < 0 && ($early eq {} || $error > [lindex $early 1]) } { set early [list $net $error] }
    }
    $gate_clock disconnect
    $gate_clock connect [lindex $best 0]
    estimate_parasitics -placement
    set error [expr { [sinks_mean $sinks] - $target }]
    set choice "[[lindex $best 0] getName]"
    set buffers 0

    if { $error > $tolerance && $early ne {} && $::env(GATE_DELAY_BUFFERS) > 0 } {
      set nearest [list [lindex $best 0] $error]
      $gate_clock disconnect
      $gate_clock connect [lindex $early 0]
      estimate_parasitics -placement
      set early_error [expr { [sinks_mean $sinks] - $target }]
      set added {}
      set best_count 0
      set best_error $early_error
      while { [llength $added] < $::env(GATE_DELAY_BUFFERS) && $best_error < -$tolerance } {
        lappend added [add_delay_buffer $block $gate $buffer_index]
        incr buffer_index
        estimate_parasitics -placement
        set trial [expr { [sinks_mean $sinks] - $target }]
        if { abs($trial) >= abs($best_error) } { break }
        set best_count [llength $added]
        set best_error $trial
      }
      while { [llength $added] > $best_count } {
        remove_delay_buffer [lindex $added end] $gate
        set added [lrange $added 0 end-1]
      }
      if { abs($best_error) < abs([lindex $nearest 1]) } {
        set choice "[[lindex $early 0] getName]"
        set buffers $best_count
        set error $best_error
      } else {
        foreach buffer [lreverse $added] { remove_delay_buffer $buffer $gate }
        $gate_clock disconnect
        $gate_clock connect [lindex $nearest 0]
      }
      estimate_parasitics -placement
    }
    set arrivals [lmap sink $sinks { pin_arrival $sink }]
    puts [format "Clock: %s tapped on %s with %d delay buffers beside %s, %d sinks %.1f to %.1f ps against register %.1f ps" \
      $gate_name $choice $buffers $register [llength $sinks] [tcl::mathfunc::min {*}$arrivals] \
      [tcl::mathfunc::max {*}$arrivals] $target]
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
