# Core clock trunk of the top, built by hand before the tree builder grows the leaves

# We run a chain of strong buffers from the west pin to the middle of the die and split it twice,
# evenly, into one tap per slice. The trunk nets reach no register, so the router keeps them on
# the clock layers, M6 and M7.

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { double([$die xMax]) / $dbu }]
set die_top [expr { double([$die yMax]) / $dbu }]
set trunk_buffer [$db findMaster $::env(TRUNK_BUFFER)]
set tap_buffer [$db findMaster $::env(TAP_BUFFER)]

proc add_buffer { name master x y input_net } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Trunk line in the strip's bottom rows, just above the partitions' clock pins
set strip_bottom [expr { $die_top - $::env(STRIP_ROWS) * 0.27 }]
set trunk_y [expr { $strip_bottom + 0.54 }]
set slices 4
set pitch [expr { $die_width / $slices }]
set middle [expr { $die_width / 2 }]

# Root at the pin, then repeaters on the way to the middle of the die
set clock_net [[$block findBTerm cclk] getNet]
set sinks [lmap iterm [$clock_net getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]
set pin [[lindex [$clock_net getBTerms] 0] getBBox]
set net [add_buffer cclk_trunk_root $trunk_buffer 1.0 [expr { double([$pin yMin]) / $dbu }] $clock_net]
set hops [expr { int(ceil($middle / $::env(TRUNK_HOP))) }]
for { set hop 1 } { $hop < $hops } { incr hop } {
  set net [add_buffer cclk_trunk_$hop $trunk_buffer [expr { $middle * $hop / $hops }] $trunk_y $net]
}
set centre [add_buffer cclk_trunk_centre $trunk_buffer $middle $trunk_y $net]

# Two even splits: the middle feeds the middle of each half, and each of those its two slices
set taps {}
foreach half {0 1} {
  set half_net [add_buffer cclk_trunk_half$half $trunk_buffer [expr { $pitch * (2 * $half + 1) }] $trunk_y $centre]
  foreach slice [list [expr { 2 * $half }] [expr { 2 * $half + 1 }]] {
    lappend taps [add_buffer cclk_tap_$slice $tap_buffer [expr { $pitch * ($slice + 0.5) }] $trunk_y $half_net]
  }
}
foreach inst [$block getInsts] {
  if { [string match cclk_t* [$inst getName]] } { $inst setDoNotTouch 1 }
}

# Clock gates of the top: those whose output reaches a macro clock pin gate an SRAM, the others a
# group of registers
set sram_gates {}
set register_gates {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } { continue }
  set gated_net [[$inst findITerm GCLK] getNet]
  set macro_pin {}
  foreach iterm [$gated_net getITerms] {
    if { [string match fakeram* [[[$iterm getInst] getMaster] getName]] } { set macro_pin $iterm }
  }
  if { $macro_pin ne {} } {
    lappend sram_gates [list $inst $macro_pin]
  } else {
    lappend register_gates $inst
  }
}

# Sinks to taps
# Every sink of a slice (g_slice[N]) hangs on that slice's tap wherever the placer put it, so that
# a path inside one slice never runs between two taps' trees, even where the placer spreads the
# slice's logic past the tap boundary. The common logic, the output registers and the partitions'
# clock pins take the tap of the slice under which they lie.
set gate_instances [concat [lmap pair $sram_gates { lindex $pair 0 }] $register_gates]
set gates {}
set registers {}
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  # The database keeps the backslashes of the escaped instance names
  if { ![regexp {^g_slice\\?\[([0-9]+)\\?\]} [[$iterm getInst] getName] -> slice] } {
    set slice [expr { min($slices - 1, int($x / $dbu / $pitch)) }]
  }
  set master [[$iterm getInst] getMaster]
  $iterm disconnect
  if { [lsearch -exact $gate_instances [$iterm getInst]] >= 0 } {
    lappend gates [list [$iterm getInst] $slice]
    continue
  }
  $iterm connect [lindex $taps $slice]
  if { [$master isSequential] } {
    lappend registers [list [[$iterm getInst] getName] $x $y $slice]
  }
}

# Each SRAM gate sits beside its macro's clock pin, on the pin's side, and drives the pin through a
# buffer sized for the 25 fF pin, since the gate alone gives about 330 ps of slew at SS against the
# macro's 227 ps limit. The legalizer moves both to free sites nearby.
set pin_buffer [$db findMaster $::env(SRAM_CLOCK_BUFFER)]
set gate_index 0
foreach pair $sram_gates {
  lassign $pair gate macro_pin
  set macro [$macro_pin getInst]
  set box [$macro getBBox]
  lassign [$macro_pin getAvgXY] found pin_x pin_y
  set step [expr { round(($::env(MACRO_HALO) + 0.5) * $dbu) }]
  if { abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin]) } {
    set x [expr { [$box xMax] + $step }]
  } else {
    set x [expr { [$box xMin] - $step - 2 * [$pin_buffer getWidth] }]
  }
  $gate setLocation $x $pin_y
  $gate setPlacementStatus PLACED
  $macro_pin disconnect
  set buffer [odb::dbInst_create $block $pin_buffer sram_clock_buffer_$gate_index]
  $buffer setLocation [expr { $x + [[$gate getMaster] getWidth] }] $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$gate findITerm GCLK] getNet]
  set net [odb::dbNet_create $block sram_clock_buffer_${gate_index}_out]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $macro_pin connect $net
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  incr gate_index
}
global_connect

# The gates' clock inputs stay off until the tree is built. The tree builder would give the macros a
# tree of their own, clocked well apart from the registers that drive them, and would hang each
# register gate on a leaf, so that its registers came late by the gate and the tree behind it. Each
# gate is later tapped from the tree of the register nearest its macro or itself, on its own
# slice's tap. The tree builder grows a tree behind each register gate.
set ::gate_taps {}
foreach pair $gates {
  lassign $pair gate slice
  set sram_pair [lsearch -inline -index 0 $sram_gates $gate]
  if { $sram_pair ne {} } {
    lassign [[lindex $sram_pair 1] getAvgXY] found x y
  } else {
    lassign [[$gate findITerm GCLK] getAvgXY] found x y
  }
  set nearest [lindex [lsort -real -index 1 [lmap register $registers {
    if { [lindex $register 3] != $slice } { continue }
    list [lindex $register 0] [expr { abs([lindex $register 1] - $x) + abs([lindex $register 2] - $y) }]
  }]] 0 0]
  lappend ::gate_taps [list [$gate getName] $nearest]
}

# The tree builder grows the leaves from the taps and builds the APB clock's tree as usual
set pclk_net [[$block findBTerm pclk] getNet]
set gated_nets [lmap gate $register_gates { [[$gate findITerm GCLK] getNet] getName }]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) -clk_nets [list [concat [lmap net $taps { $net getName }] \
  $gated_nets [$pclk_net getName]]]]
puts "Clock: trunk with $hops hops to the middle, taps [lmap net $taps { $net getName }],\
  [llength $sram_gates] SRAM gates, [llength $register_gates] register gates"
