# Placed level against its functional constraints, its placement rules, its supplies and its spares.
# Run in the router or openroad with PLACED (.odb, or .def with LEFS), SDC, SLOW_LIB_FILES and OUT set.

set failures 0
set checked 0

proc fail { message } {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass { message } {
  global checked
  puts "ok   $message"
  incr checked
}

proc first { items } {
  set shown [lrange $items 0 4]
  if { [llength $items] > 5 } { lappend shown ... }
  return $shown
}

# Design and libraries
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
if { [file extension $::env(PLACED)] eq ".def" } {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(PLACED)
} else {
  read_db $::env(PLACED)
}
set block [ord::get_db_block]
set level [$block getName]

# A planted fault damages the design here, or adds its own constraints
set sdc_files $::env(SDC)
if { [info exists ::env(FAULT)] } {
  if { [file extension $::env(FAULT)] eq ".sdc" } {
    lappend sdc_files $::env(FAULT)
  } else {
    source $::env(FAULT)
  }
}

# Constraints
# Every warning while the constraints are read counts, because a query that matches nothing
# only warns, and the exception or delay it belonged to then silently does nothing.
utl::teeStringBegin
foreach sdc $sdc_files {
  read_sdc $sdc
}
set sdc_messages [utl::teeStringEnd]
set sdc_warnings {}
foreach line [split $sdc_messages "\n"] {
  if { [regexp {^\[(WARNING|ERROR)} $line] } { lappend sdc_warnings $line }
}
if { [llength $sdc_warnings] == 0 } {
  pass "constraints read without a warning ([llength $sdc_files] files)"
} else {
  fail "[llength $sdc_warnings] warnings while reading the constraints: [first $sdc_warnings]"
}

# Unconstrained endpoints, unclocked registers, loops
set report $::env(OUT)/check_setup.rpt
check_setup -verbose > $report
set findings [dict create]
set finding ""
set channel [open $report]
foreach line [split [read $channel] "\n"] {
  if { [regexp {^Warning: There (?:are|is) \d+ (.*?)\.?$} $line -> finding] } {
    dict set findings $finding {}
  } elseif { $finding ne "" && [regexp {^\s+(\S.*)$} $line -> object] } {
    dict lappend findings $finding $object
  }
}
close $channel

# A spare flop's clock pin is tied low until an ECO takes the flop, so it is unclocked by plan
proc tied_spare_clock { pin } {
  if { ![regexp {^(spare_[^/]+)/CLK$} $pin -> name] || ![info exists ::env(SPARE_TIE_LOW)] } { return 0 }
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } { return 0 }
  set net [[$inst findITerm CLK] getNet]
  if { $net eq "NULL" } { return 0 }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $::env(SPARE_TIE_LOW) } { return 1 }
  }
  return 0
}

# A reset input has no input delay, because its set_max_delay bounds it. Such an input passes
# when a path from it has a finite slack.
set open_findings 0
dict for { finding objects } $findings {
  if { [string match "*unclocked register/latch pins*" $finding] } {
    set tied {}
    set unclocked {}
    foreach pin $objects {
      if { [tied_spare_clock $pin] } { lappend tied $pin } else { lappend unclocked $pin }
    }
    if { [llength $tied] > 0 } {
      pass "[llength $tied] unclocked register pins are spare flop clocks on their tie"
    }
    if { [llength $unclocked] == 0 } { continue }
    set objects $unclocked
  }
  if { [string match "*input ports missing set_input_delay*" $finding] } {
    set untimed {}
    foreach port $objects {
      set paths [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1]
      set timed 0
      foreach path $paths {
        if { abs([get_property $path slack]) < 1e6 } { set timed 1 }
      }
      if { !$timed } { lappend untimed $port }
    }
    if { [llength $untimed] > 0 } {
      fail "[llength $untimed] inputs without an input delay or a bounding set_max_delay: [first $untimed]"
      incr open_findings
    } else {
      pass "inputs without an input delay are bounded by set_max_delay: $objects"
    }
    continue
  }
  fail "$finding: [first $objects]"
  incr open_findings
}
if { $open_findings == 0 } {
  pass "no unconstrained endpoint, unclocked register or loop"
}

# Placement of the standard cells
if { [catch { check_placement -verbose } message] } {
  fail "illegal placement: $message"
} else {
  pass "placement is legal"
}
set unplaced {}
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } { lappend unplaced [$inst getName] }
}
if { [llength $unplaced] > 0 } {
  fail "[llength $unplaced] instances not placed: [first $unplaced]"
}

# Macros stay in N or FN inside the core, apart from each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } { lappend macros $inst }
}
set bad_macros {}
foreach inst $macros {
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER} } {
    lappend bad_macros "[$inst getName] is [$inst getPlacementStatus]"
  } elseif { [$inst getOrient] ni {R0 MY} } {
    lappend bad_macros "[$inst getName] in [$inst getOrient]"
  } elseif { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend bad_macros "[$inst getName] outside the core"
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set box [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set other [[lindex $macros $j] getBBox]
    if { [$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax] } {
      lappend bad_macros "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
if { [llength $bad_macros] > 0 } {
  fail "[llength $bad_macros] illegal macros: [first $bad_macros]"
} else {
  pass "[llength $macros] macros placed in N or FN inside the core, none overlapping"
}

# Supplies: every power and ground pin on its supply net, and every grid shape joined
set loose_pins {}
foreach inst [$block getInsts] {
  foreach mterm [[$inst getMaster] getMTerms] {
    set type [$mterm getSigType]
    if { $type ni {POWER GROUND} } { continue }
    set net [[$inst getITerm $mterm] getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      lappend loose_pins "[$inst getName]/[$mterm getName]"
    }
  }
}
if { [llength $loose_pins] > 0 } {
  fail "[llength $loose_pins] supply pins not on a supply net: [first $loose_pins]"
} else {
  pass "every supply pin is on its supply net"
}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } { continue }
  if { [catch { check_power_grid -net [$net getName] } message] } {
    fail "grid of [$net getName] is not joined: $message"
  } else {
    pass "grid of [$net getName] is joined"
  }
}

# Spare cells, from the level's settings
source [file join [file dirname [file normalize [info script]]] spare_plan.tcl]
set spare_settings [dict create]
foreach name {SPARE_MIX SPARE_TIE_LOW SPARE_TIE_HIGH SPARE_CLUSTERS SPARE_REACH SPARE_USED} {
  if { [info exists ::env($name)] } { dict set spare_settings $name $::env($name) }
}
check_spare_plan $block $spare_settings [expr { [file extension $::env(PLACED)] ne ".def" }]

puts "placed check of $level: $checked passed, $failures failed"
if { $failures > 0 || $checked == 0 } {
  exit 1
}
exit 0
