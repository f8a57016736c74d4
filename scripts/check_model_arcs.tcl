# Timing model of a level against the routed level itself, a few arcs of each interface at one corner
# Run in openroad with LEVEL, CORNER (slow or fast), MODEL (the level's Liberty view of that corner),
# NETLIST, SPEF, LEFS, REPORT and, for the top, PARTITION_LIB

set level $::env(LEVEL)
set corner $::env(CORNER)
set flavor [dict get {slow SS fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc fail { message } {
  global failures
  puts "FAIL $message"
  incr failures
}

proc stop { message } {
  puts "FAIL $message"
  exit 1
}

# Arcs of each interface
set arcs [dict get {
  hayle_stc {
    input {lane_d[0]} {lclk[0]}
    input {lane_d[287]} {lclk[15]}
    input {servo_offset[0]} cclk
    input {frame_ref} cclk
    input {apb_wdata[0]} pclk
    input {scan_in[32]} cclk
    output {out_data[0]} cclk
    output {servo_ready} cclk
    output {apb_rdata[0]} pclk
    output {scan_out[32]} cclk
  }
  stc_channel {
    input {lane_d[0]} {lclk[0]}
    input {lane_d[71]} {lclk[3]}
    input {wl_data[0]} cclk
    input {frame_slot[0]} cclk
    input {scan_in[0]} cclk
    output {out_data[0]} cclk
    output {lane_phase[0]} cclk
    output {cap_data[0]} cclk
    output {scan_out[0]} cclk
  }
} $level]

foreach variable {MODEL NETLIST SPEF REPORT} {
  if { ![info exists ::env($variable)] || ($variable ne "REPORT" && ![file readable $::env($variable)]) } {
    stop "model arcs $level $corner: no $variable"
  }
}

# Liberty view: templates and the timing groups of each pin
proc liberty_numbers { text } {
  return [lmap value [split [string map {\" "" \\ "" " " ""} $text] ,] { expr { double($value) } }]
}

set channel [open $::env(MODEL)]
set model_text [read $channel]
close $channel

# A planted fault edits the view as read, for the check's own test
if { [info exists ::env(FAULT)] && $::env(FAULT) ne "" } {
  source $::env(FAULT)
}

set templates [dict create]
foreach {all name body} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{([^\}]*)\}} $model_text] {
  set axes {}
  foreach axis {1 2} {
    if { [regexp "variable_$axis : (\\w+);" $body -> variable] && [regexp "index_$axis\\((\[^)\]*)\\)" $body -> index] } {
      lappend axes $variable [liberty_numbers $index]
    }
  }
  dict set templates $name $axes
}

# Groups of one pin: {related_pin timing_type early {table {template values}}}
proc pin_groups { pin } {
  set start [string first "pin(\"$pin\") \{" $::model_text]
  if { $start < 0 } {
    return {}
  }
  set depth 0
  for { set at [string first "\{" $::model_text $start] } { $at < [string length $::model_text] } { incr at } {
    set char [string index $::model_text $at]
    if { $char eq "\{" } {
      incr depth
    } elseif { $char eq "\}" && [incr depth -1] == 0 } {
      break
    }
  }
  set body [string range $::model_text $start $at]
  set groups {}
  foreach chunk [lrange [split [string map {"timing() \{" \x01} $body] \x01] 1 end] {
    regexp {related_pin : "([^"]+)"} $chunk -> related
    regexp {timing_type : (\w+)} $chunk -> type
    set tables {}
    foreach {all table template values} [regexp -all -inline {(\w+)\((\w+)\)\s*\{\s*values\(([^)]*)\)} $chunk] {
      dict set tables $table [list $template [liberty_numbers $values]]
    }
    lappend groups [list $related $type [string match "*sdf_cond*" $chunk] $tables]
  }
  return $groups
}

proc pin_capacitance { pin } {
  set start [string first "pin(\"$pin\") \{" $::model_text]
  regexp -start $start {capacitance : ([\d.]+);} $::model_text -> value
  return $value
}

# Value of a table at the given axis values, linear between and beyond its points
proc interpolate { index values at } {
  set last [expr { [llength $index] - 1 }]
  set low 0
  while { $low < $last - 1 && $at > [lindex $index $low+1] } {
    incr low
  }
  set x0 [lindex $index $low]
  set x1 [lindex $index $low+1]
  return [list $low [expr { $last ? ($at - $x0) / ($x1 - $x0) : 0.0 }]]
}

proc table_value { template values points } {
  set axes [dict get $::templates $template]
  if { [llength $axes] == 2 } {
    lassign $axes variable index
    lassign [interpolate $index $values [dict get $points $variable]] low share
    return [expr { [lindex $values $low] + $share * ([lindex $values $low+1] - [lindex $values $low]) }]
  }
  lassign $axes variable1 index1 variable2 index2
  lassign [interpolate $index1 $values [dict get $points $variable1]] row row_share
  lassign [interpolate $index2 $values [dict get $points $variable2]] column column_share
  set width [llength $index2]
  set corners {}
  foreach r [list $row [expr { $row + 1 }]] {
    foreach c [list $column [expr { $column + 1 }]] {
      lappend corners [lindex $values [expr { $r * $width + $c }]]
    }
  }
  lassign $corners v00 v01 v10 v11
  set near [expr { $v00 + $column_share * ($v01 - $v00) }]
  set far [expr { $v10 + $column_share * ($v11 - $v10) }]
  return [expr { $near + $row_share * ($far - $near) }]
}

proc model_value { pin clock type early table points } {
  foreach group [pin_groups $pin] {
    lassign $group related group_type group_early tables
    if { $related eq $clock && $group_type eq $type && $group_early == $early && [dict exists $tables $table] } {
      lassign [dict get $tables $table] template values
      return [table_value $template $values $points]
    }
  }
  return ""
}

# Routed level, with the libraries of the corner, the SRAMs last because their views are in ns
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${flavor}_nldm_2*.lib*]] {
      read_liberty $lib
    }
  }
}
if { $level eq "hayle_stc" } {
  read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
  read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
  read_liberty $::env(PARTITION_LIB)
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

# Functional constraints as sign-off reads them
set ::clock_tree_built 1
set grade [expr { [info exists ::env(GRADE)] && $::env(GRADE) ne "1120" ? "_$::env(GRADE)" : "" }]
read_sdc constraints/${level}${grade}_func.sdc
read_sdc constraints/${level}.sdc
set_propagated_clock [all_clocks]

# One report path: the lines of its launch and capture parts, each {slew delay time edge text}
proc path_lines { lines } {
  set parts {{} {}}
  set part 0
  foreach line $lines {
    if { [regexp {^\s*(-?[\d.]+)?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(?:([\^v]) )?(.*\S)\s*$} $line -> slew delay time edge text] } {
      lset parts $part end+1 [list $slew $delay $time $edge $text]
    } elseif { [regexp {^\s+(-?[\d.]+)\s+data arrival time} $line -> time] } {
      lset parts $part end+1 [list "" 0 $time "" "data arrival time"]
      set part 1
    }
  }
  return $parts
}

proc find_line { part pattern } {
  foreach line $part {
    if { [regexp $pattern [lindex $line 4]] } {
      return $line
    }
  }
  return ""
}

# Reports the paths of one arc and returns them as {start end} line lists
proc arc_paths { args } {
  with_output_to_variable text [list report_checks {*}$args -group_path_count 1000 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew} -digits 3]
  set paths {}
  foreach block [lrange [split [string map {"Startpoint:" \x01} $text] \x01] 1 end] {
    lappend paths [path_lines [split $block "\n"]]
  }
  return $paths
}

# Instances on a path that have a typical view only, or are a partition's model
proc estimate_reason { paths } {
  set reasons {}
  foreach path $paths {
    foreach part $path {
      foreach line $part {
        if { [string match "*(fakeram7_*)" [lindex $line 4]] } {
          lappend reasons "SRAM typical view"
        } elseif { [string match "*(stc_channel)" [lindex $line 4]] } {
          lappend reasons "partition model"
        }
      }
    }
  }
  return [join [lsort -unique $reasons] ", "]
}

# Input arc: the largest margin over every register that the pin reaches, as the model defines it
# (setup: data delay less clock latency plus setup time; hold: clock latency less data delay plus
# hold time), each delay counted from the pin, so that the drivers in the constraints drop out
proc input_margin { paths pin clock check } {
  set best ""
  foreach path $paths {
    lassign $path launch capture
    set data_pin [find_line $launch "^[regsub -all {[][]} $pin {\\&}] \\(in\\)$"]
    set arrival [find_line $launch "^data arrival time$"]
    set clock_pin [find_line $capture "^[regsub -all {[][]} $clock {\\&}] \\(in\\)$"]
    set library [find_line $capture "^library $check time$"]
    if { $data_pin eq "" || $arrival eq "" || $clock_pin eq "" || $library eq "" } {
      return -code error "unread path from $pin"
    }
    set register [lindex $capture [expr { [lsearch -exact $capture $library] - 1 }]]
    while { ![regexp {/} [lindex $register 4]] } {
      set register [lindex $capture [expr { [lsearch -exact $capture $register] - 1 }]]
    }
    set data_delay [expr { [lindex $arrival 2] - [lindex $data_pin 2] }]
    set latency [expr { [lindex $register 2] - [lindex $clock_pin 2] }]
    if { $check eq "setup" } {
      set margin [expr { $data_delay - $latency - [lindex $library 1] }]
    } else {
      set margin [expr { $latency - $data_delay + [lindex $library 1] }]
    }
    if { $best eq "" || $margin > [lindex $best 0] } {
      set best [list $margin [lindex $clock_pin 0] [lindex $data_pin 0]]
    }
  }
  return $best
}

# Output arc: arrival at the pin less the clock's arrival at its own pin
proc output_delay { paths pin clock } {
  set best ""
  foreach path $paths {
    lassign $path launch capture
    set clock_pin [find_line $launch "^[regsub -all {[][]} $clock {\\&}] \\(in\\)$"]
    set out [find_line $launch "^[regsub -all {[][]} $pin {\\&}] \\(out\\)$"]
    if { $clock_pin eq "" || $out eq "" } {
      return -code error "unread path to $pin"
    }
    set delay [expr { [lindex $out 2] - [lindex $clock_pin 2] }]
    if { $best eq "" || $delay > [lindex $best 0] } {
      set best [list $delay [lindex $clock_pin 0]]
    }
  }
  return $best
}

# Outputs are timed into the constraints' 10 fF load and the model pin's own capacitance
set output_load 10.0

# Every arc of the list, as {pin clock arc transition model layout estimate}
proc measure { } {
  global arcs corner output_load
  set found_arcs {}
  foreach {direction pin clock} $arcs {
    set clock_name [regsub {^lclk\[(\d+)\]$} $clock {lclk_\1}]
    if { ![llength [lsearch -all -exact -index 0 [pin_groups $pin] $clock]] } {
      fail "model arc $pin $clock at $corner: the model has no timing of $pin against $clock"
      continue
    }
    if { $direction eq "input" } {
      foreach check {setup hold} {
        set side [expr { $check eq "setup" ? "max" : "min" }]
        foreach edge {rise fall} {
          set type ${check}_[expr { $edge eq "rise" ? "rising" : "falling" }]
          if { ![llength [lsearch -all -exact -index 1 [pin_groups $pin] $type]] } { continue }
          foreach transition {rise fall} {
            set label "$pin $clock $type $transition at $corner"
            set paths [arc_paths -${transition}_from [get_ports $pin] -${edge}_to [get_clocks $clock_name] -path_delay $side]
            if { ![llength $paths] } {
              fail "model arc $label: the model has it, the layout no path"
              continue
            }
            if { [catch { input_margin $paths $pin $clock $check } found] } {
              fail "model arc $label: $found"
              continue
            }
            lassign $found layout clock_slew data_slew
            set model [model_value $pin $clock $type 0 ${transition}_constraint \
              [dict create related_pin_transition $clock_slew constrained_pin_transition $data_slew]]
            if { $model eq "" } {
              fail "model arc $label: no such table in the model"
              continue
            }
            lappend found_arcs [list $pin $clock $type $transition $model $layout [estimate_reason $paths]]
          }
        }
      }
      continue
    }
    set pin_load [expr { $output_load + [pin_capacitance $pin] }]
    foreach side {max min} {
      set type "clock to output, [expr { $side eq "max" ? "late" : "early" }]"
      foreach transition {rise fall} {
        set label "$clock to $pin $transition, $side, at $corner"
        set paths [arc_paths -rise_from [get_clocks $clock_name] -${transition}_to [get_ports $pin] -path_delay $side]
        if { ![llength $paths] } {
          fail "model arc $label: no path in the layout"
          continue
        }
        if { [catch { output_delay $paths $pin $clock } found] } {
          fail "model arc $label: $found"
          continue
        }
        lassign $found layout clock_slew
        set model [model_value $pin $clock rising_edge [expr { $side eq "min" }] cell_$transition \
          [dict create input_net_transition $clock_slew total_output_net_capacitance $pin_load]]
        if { $model eq "" } {
          fail "model arc $label: no such table in the model"
          continue
        }
        lappend found_arcs [list $pin $clock $type $transition $model $layout [estimate_reason $paths]]
      }
    }
  }
  return $found_arcs
}

# The views' constraint arcs carry the constraints' derates, their clock-to-output arcs do not, since
# a chip's timing derates those like any cell delay. Each arc is held to the layout timed the same
# way, and the layout as sign-off times it, with the derates throughout, is reported beside it.
set derated [measure]
unset_timing_derate
set plain [measure]
if { [llength $derated] != [llength $plain] } {
  stop "model arcs $level $corner: [llength $derated] arcs with derates, [llength $plain] without"
}

# The views are timed on the flow's own extraction and sign-off extracts afresh, which on these
# layouts puts up to 10 ps between them on the core clock trunk. Interpolating a table between its
# 40 and 80 ps slew points adds up to 8 ps on the pclk arcs. A view that counts the clock port's
# driving cell is off by about 25 ps, and one of another corner by over 100 ps.
set tolerance 15.0
set rows {}
foreach signoff $derated bare $plain {
  lassign $signoff pin clock type transition model with_ocv estimate
  set layout [expr { [string match "clock to output*" $type] ? [lindex $bare 5] : $with_ocv }]
  set difference [expr { $model - $layout }]
  lappend rows [list $level $pin $clock $type $transition $corner [format %.1f $model] [format %.1f $layout] \
    [format %+.1f $difference] [format %.1f $with_ocv] $estimate]
  if { abs($difference) > $tolerance } {
    fail [format "model arc %s %s %s %s at %s: model %.1f ps, layout %.1f ps" $pin $clock $type $transition \
      $corner $model $layout]
  }
}

set report [open $::env(REPORT) w]
puts $report [join {level pin clock arc transition corner model_ps layout_ps difference_ps signoff_ps estimate} \t]
foreach row $rows {
  puts $report [join $row \t]
}
close $report

set summary [format "model arcs %s %s: %d arcs within %.0f ps of the layout" $level $corner [llength $rows] $tolerance]
if { $failures || ![llength $rows] } {
  puts "FAIL $summary"
  exit 1
}
puts "ok   $summary"
