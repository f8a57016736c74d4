# Standalone constraints of one level, mode and corner, with the port budgets resolved on the routed
# layout. The layout, Liberty, parasitics and constraint files are those of the sign-off run in
# SIGNOFF_RUN.

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set root [file normalize [file join [file dirname [info script]] ../..]]
set release [file normalize $::env(SIGNOFF_RUN)]

namespace eval standalone {
  variable calls {}
  variable files {}
  variable lines {}
}

proc standalone::fail {message} {
  puts "FAIL standalone SDC $::level $::mode $::corner: $message"
  exit 1
}

source $root/scripts/signoff_session.tcl
if {[catch {signoff_session $release $mode $corner $root} session]} {
  standalone::fail $session
}
set spef [dict get $session spef]
foreach input [list $release/layout/final.odb $spef {*}[dict get $session libs]] {
  if {![file readable $input]} {
    standalone::fail "cannot read $input (the routed layout and a sign-off run of it are needed)"
  }
}

# Routed layout and Liberty as sign-off read them for this mode and corner. For the partition that
# includes its own copies of the sequential libraries, in which the clock gate's arcs have no
# condition.
foreach library [dict get $session libs] {
  read_liberty $library
}
read_db $release/layout/final.odb
read_spef $spef

# Recorded setters
# Each call keeps its resolved arguments and the file and line that made it. A budget against a
# reference pin keeps the pin, whose arrival is read once everything is loaded.
set setters {
  create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_uncertainty
  set_clock_transition set_propagated_clock set_clock_gating_check set_clock_sense set_sense
  set_input_delay set_output_delay set_driving_cell set_drive set_input_transition set_load
  set_fanout_load set_max_transition set_max_capacitance set_max_fanout set_case_analysis
  set_logic_zero set_logic_one set_logic_dc set_disable_timing set_false_path set_multicycle_path
  set_max_delay set_min_delay group_path set_timing_derate set_operating_conditions
  set_wire_load_model set_wire_load_mode set_max_time_borrow set_min_pulse_width set_ideal_network
  set_ideal_latency set_ideal_transition set_data_check set_resistance set_max_area
  set_port_fanout_number set_voltage set_disable_inferred_clock_gating set_max_dynamic_power
  set_max_leakage_power unset_case_analysis unset_clock_latency unset_clock_uncertainty
  unset_input_delay unset_output_delay unset_path_exceptions unset_timing_derate
  unset_propagated_clock unset_disable_timing unset_clock_transition delete_clock
  delete_generated_clock
}

proc standalone::site {} {
  for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source"} {
      set file [file normalize [dict get $frame file]]
      if {$file ni $::standalone::files} {
        fail "a constraint is set from $file, outside the level's constraint files"
      }
      return [list [string range $file [string length $::root/] end] [dict get $frame line]]
    }
  }
  fail "a constraint is set outside any file"
}

proc standalone::number {value {digits 6}} {
  set text [string trimright [string trimright [format %.${digits}f $value] 0] .]
  return [expr {$text in {"" "-" "-0"} ? 0 : $text}]
}

proc standalone::objects {values} {
  set groups {}
  foreach object $values {
    regexp {_p_([A-Za-z]+)$} $object -> type
    switch $type {
      Port { dict lappend groups get_ports [get_full_name $object] }
      Pin { dict lappend groups get_pins [get_full_name $object] }
      Instance { dict lappend groups get_cells [get_full_name $object] }
      Net { dict lappend groups get_nets [get_full_name $object] }
      Clock { dict lappend groups get_clocks [get_name $object] }
      LibertyCell { dict lappend groups get_lib_cells */[get_name $object] }
      default { fail "no SDC form for an object of type $type" }
    }
  }
  set found {}
  dict for {getter names} $groups {
    foreach name $names {
      if {[regexp {[\s\{\}\\]} $name]} {
        fail "the name '$name' cannot stand in braces"
      }
    }
    lappend found [list $getter [lsort -unique -dictionary $names]]
  }
  return $found
}

# A word as SDC text, or as lists of object names by getter
proc standalone::word {value} {
  if {[regexp {^\s*(_[0-9a-f]+_p_[A-Za-z]+\s*)+$} $value]} {
    return [list objects [objects $value]]
  }
  if {[string is double -strict $value] && ![string is integer -strict $value]} {
    return [list text [number $value]]
  }
  if {$value eq "" || [regexp {[\s\[\]\$\{\}\\";]} $value]} {
    return [list text "{$value}"]
  }
  return [list text $value]
}

proc standalone::reference {command words} {
  set at [lsearch -exact $words -reference_pin]
  set pin [lindex $words $at+1]
  set words [lreplace $words $at $at+1]
  set sides [lmap side {max min} { expr {"-$side" in $words ? $side : [continue]} }]
  if {[llength $sides] != 1} {
    fail "$command with a reference pin names [llength $sides] of -max and -min, not one"
  }
  set positions {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    if {[lindex $words $index] eq "-clock"} {
      set clock [lindex $words [incr index]]
    } elseif {![regexp {^-[a-z_]+$} [lindex $words $index]]} {
      lappend positions $index
    }
  }
  if {[llength $positions] != 2 || ![info exists clock]} {
    fail "$command with a reference pin: no clock, delay and ports in $words"
  }
  set edge [expr {"-clock_fall" in $words ? "fall" : "rise"}]
  return [list [dict create pin $pin clock $clock edge $edge side [lindex $sides 0] \
    delay [lindex $words [lindex $positions 0]] index [lindex $positions 0]] $words]
}

# The timer reads its caller's frames to place its messages, so the real command takes over this
# frame once the call is recorded
proc standalone::record {command origin args} {
  lassign [site] file line
  set words $args
  set reference {}
  if {"-reference_pin" in $words} {
    lassign [reference $command $words] reference words
  }
  lappend ::standalone::calls [dict create command $command file $file line $line \
    words [lmap value $words { word $value }] reference $reference]
  tailcall $origin {*}$args
}

foreach command $setters {
  if {[info commands ::$command] eq ""} {
    continue
  }
  set origin [namespace origin ::$command]
  if {$origin eq "::$command"} {
    rename ::$command ::standalone::real_$command
    set origin ::standalone::real_$command
  } else {
    rename ::$command {}
  }
  interp alias {} ::$command {} ::standalone::record $command $origin
}

# Constraints of the mode as sign-off reads them: from the project's root, with the run's own
# variables, the test pins held (never the flow's free setting), sign-off's SDC procedures loaded
# and the tree marked built
unset -nocomplain ::env(STC_TEST_PINS_FREE)
dict for {name value} [dict get $session vars] {
  set ::$name $value
  set ::env($name) $value
}
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set sources [dict get $session sdc]
set standalone::files [lmap file $sources { file normalize $root/$file }]
cd $root
foreach file $standalone::files {
  if {![file readable $file]} {
    standalone::fail "no constraint file $file"
  }
  if {[catch {uplevel #0 [list source $file]} message]} {
    standalone::fail "$file: $message"
  }
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    sta::set_propagated_clock $clock
  }
}
sta::set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The parasitics again, because the arrivals that sign-off's SDC procedures asked for froze each
# net's reduced model
read_spef $spef

# Clock latency at a reference pin, for the edge and side of its budget
proc standalone::latency {pin clock edge side} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name mark]
        || $name ne $clock} {
      continue
    }
    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set edge_time [[sta::find_clock $name] time $source_edge]
    lappend found [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
  }
  $paths finish
  set found [lsort -unique -real $found]
  if {[llength $found] != 1} {
    fail "[get_full_name $pin]: [llength $found] $side arrivals of $clock $edge, not one"
  }
  return [lindex $found 0]
}

sta::worst_slack_cmd max
sta::worst_slack_cmd min
set calls {}
foreach call $standalone::calls {
  set reference [dict get $call reference]
  if {[dict size $reference]} {
    set pin [dict get $reference pin]
    dict set reference latency [standalone::latency $pin [dict get $reference clock] \
      [dict get $reference edge] [dict get $reference side]]
    dict set reference pin [get_full_name $pin]
    dict set call reference $reference
  }
  lappend calls $call
}
set clocks {}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    lappend clocks [get_name $clock]
  }
}

# Port budgets from this corner's arrivals: -max from the late one and -min from the early one.
# The timer counts both input and output budgets from the reference pin's clock arrival, so an
# input's figure gains the arrival and an output's loses it.
set arrivals {}
set resolved {}
foreach call $calls {
  set reference [dict get $call reference]
  if {[dict size $reference]} {
    set sign [expr {[dict get $call command] eq "set_input_delay" ? 1 : -1}]
    set delay [expr {[dict get $reference delay] + $sign * [dict get $reference latency]}]
    dict set call words [lreplace [dict get $call words] [dict get $reference index] \
      [dict get $reference index] [list text [standalone::number $delay 3]]]
    set side [dict get {max late min early} [dict get $reference side]]
    dict set arrivals [list [dict get $reference clock] [dict get $reference edge] $side \
      [dict get $reference pin]] [dict get $reference latency]
  }
  lappend resolved $call
}

# Comment paragraph above a line: the comments among the lines up to the blank line before it
proc standalone::paragraph {file line} {
  if {![dict exists $::standalone::lines $file]} {
    set channel [open $::root/$file]
    dict set ::standalone::lines $file [split [read $channel] \n]
    close $channel
  }
  set text [dict get $::standalone::lines $file]
  set first [expr {$line - 1}]
  while {$first > 0 && [string trim [lindex $text $first-1]] ne ""} {
    incr first -1
  }
  set comments {}
  foreach row [lrange $text $first $line-2] {
    if {[string match "#*" [string trim $row]]} {
      lappend comments [string trim $row]
    }
  }
  return [list $file:$first $comments]
}

# A command over lines of at most 100 characters, broken between words with a backslash
proc standalone::command {call} {
  set pieces [dict get $call command]
  foreach word [dict get $call words] {
    lassign $word kind value
    if {$kind eq "text"} {
      lappend pieces $value
      continue
    }
    set groups [lmap group $value {
      lassign $group getter names
      set names [lassign $names first]
      concat [list "\[$getter \{$first"] $names
    }]
    set groups [lmap group $groups { lreplace $group end end "[lindex $group end]\}\]" }]
    if {[llength $groups] > 1} {
      lset groups 0 0 "\[list [lindex $groups 0 0]"
      lset groups end end "[lindex $groups end end]\]"
    }
    lappend pieces {*}[concat {*}$groups]
  }
  set text ""
  set width 0
  foreach piece $pieces {
    if {$width > 0 && $width + 1 + [string length $piece] > 98} {
      append text " \\\n    "
      set width 4
    } elseif {$width > 0} {
      append text " "
      incr width
    }
    append text $piece
    incr width [string length $piece]
  }
  return $text
}

set mode_name [dict get {func "functional mode" shift "scan shift mode"} $mode]
set header [list \
  "# $level $mode_name at $corner, standalone constraints of the routed layout (ps, fF)" \
  "# Generated by flow/scripts/standalone_sdc.tcl from" \
  "# [join $sources { and }], with the parasitics of the sign-off run. Do not edit." \
  "#" \
  "# Port budgets count from the mean clock arrival at each clock's registers, taken at the register" \
  "# nearest that mean. Each -max budget here counts from its late arrival at $corner and each -min" \
  "# budget from its early arrival at $corner, so that setup and hold at $corner time exactly as in" \
  "# sign-off. The arrivals differ between corners, so each corner is timed with its own file." \
  "# Recovery, removal and clock gating checks must be enabled in the timer, as sign-off enables them." \
  "#" \
  "# Reference registers at $corner (clock, edge, arrival, time in ps, register clock pin)"]
foreach key [lsort -dictionary [dict keys $arrivals]] {
  lassign $key clock edge side pin
  lappend header [format "#   %-8s %-4s %-5s %8.3f  %s" $clock $edge $side [dict get $arrivals $key] $pin]
}

# Body in the order of the calls, each group under the comment paragraph of its source lines, and
# the propagated clocks after the paragraph that creates the last clock
set keys {}
set last_clock -1
foreach call $resolved {
  lappend keys [lindex [standalone::paragraph [dict get $call file] [dict get $call line]] 0]
  if {[dict get $call command] in {create_clock create_generated_clock}} {
    set last_clock [expr {[llength $keys] - 1}]
  }
}
while {$last_clock >= 0 && $last_clock + 1 < [llength $keys]
       && [lindex $keys $last_clock+1] eq [lindex $keys $last_clock]} {
  incr last_clock
}
set propagated [dict create command set_propagated_clock \
  words [list [list objects [list [list get_clocks [lsort -dictionary $clocks]]]]]]

set out [list {*}$header "" "set_units -time ps -capacitance fF" \
  "set_operating_conditions -analysis_type on_chip_variation"]
set exceptions {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups
  set_case_analysis set_disable_timing set_clock_sense set_sense}
set previous ""
set index 0
foreach call $resolved key $keys {
  set comments [lindex [standalone::paragraph [dict get $call file] [dict get $call line]] 1]
  if {[dict get $call command] in $exceptions && ![llength $comments]} {
    standalone::fail "no reason above [dict get $call command] in [dict get $call file] line [dict get $call line]"
  }
  if {$key ne $previous} {
    lappend out "" {*}$comments
    set previous $key
  }
  lappend out [standalone::command $call]
  if {$index == $last_clock} {
    lappend out "" "# Clock trees" [standalone::command $propagated]
  }
  incr index
}

set channel [open $::env(OUT) w]
puts $channel [join $out \n]
close $channel
puts "wrote $::env(OUT): [llength $resolved] constraints, [dict size $arrivals] reference arrivals"
