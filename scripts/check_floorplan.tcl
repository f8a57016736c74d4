# Floorplan, scan and spare targets of a placed level, read from its DEF and its flow settings.
# Run in openroad with LEVEL, LEFS, CONFIG and DEF set; PART is utilization (on the floorplan
# stage's DEF) or layout (on the placed DEF).

set level $::env(LEVEL)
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

# A miss that signoff/pending lists under the check's own key is reported as open, not failed
set open_items 0
proc pending_row { key } {
  set pending [expr { [info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending" }]
  if { ![file readable $pending] } { return 0 }
  set channel [open $pending]
  set rows [split [read $channel] \n]
  close $channel
  foreach row $rows {
    if { [lindex [split [string trim $row]] 0] eq $key } { return 1 }
  }
  return 0
}

proc um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# Flow settings
set settings [dict create]
set config [open $::env(CONFIG)]
set text [read $config]

# Lines continued with a backslash are joined first
regsub -all {\\\n\s*} $text " " text
foreach line [split $text "\n"] {
  if { [regexp {^\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $config

proc setting { name } {
  global settings
  if { ![dict exists $settings $name] } {
    fail "setting $name is missing from the flow configuration"
    return ""
  }
  return [dict get $settings $name]
}

foreach lef $::env(LEFS) {
  read_lef $lef
}

read_def $::env(DEF)
set block [ord::get_db_block]
if { [info exists ::env(FAULT)] } {
  source $::env(FAULT)
}
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Utilization of the floorplan: synthesized cells over the core
if { $::env(PART) eq "utilization" } {
  set core [$block getCoreArea]
  set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + $area }]
    } elseif { [$master getType] eq "CORE" } {
      set cell_area [expr { $cell_area + $area }]
    }
  }
  set utilization [expr { 100.0 * $cell_area / ($core_area - $macro_area) }]
  if { $level eq "stc_channel" } {
    if { abs($utilization - 58.0) <= 1.0 } {
      pass [format "partition utilization %.1f%% (58%% planned)" $utilization]
    } elseif { [pending_row partition-utilization] } {
      puts [format "OPEN partition utilization %.1f%%, planned 58%% (signoff/pending: partition-utilization)" $utilization]
      incr open_items
    } else {
      fail [format "partition utilization %.1f%%, planned 58%%" $utilization]
    }
  } else {
    pass [format "top utilization outside the macros %.1f%% (not a target)" $utilization]
  }
  puts "floorplan check of $level, utilization: $checked passed, $failures failed, $open_items open"
  exit [expr { $failures > 0 || $checked + $open_items == 0 }]
}

proc pin_box { bterm } {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [[$box getTechLayer] getName]]
    }
  }
  return {}
}

proc pin_edge { bterm } {
  global die_width die_height
  lassign [pin_box $bterm] x0 y0 x1 y1
  if { $x0 eq "" } { return none }
  if { $y0 <= 0.001 } { return south }
  if { $y1 >= $die_height - 0.001 } { return north }
  if { $x0 <= 0.001 } { return west }
  if { $x1 >= $die_width - 0.001 } { return east }
  return inside
}

proc expect_edge { pattern edge } {
  global block
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if { ![string match $pattern [$bterm getName]] } { continue }
    if { [$bterm getSigType] in {POWER GROUND} } { continue }
    incr count
    if { [pin_edge $bterm] ne $edge } { lappend wrong "[$bterm getName]:[pin_edge $bterm]" }
  }
  if { $count == 0 } {
    fail "no pin matches $pattern"
  } elseif { [llength $wrong] > 0 } {
    fail "[llength $wrong] of $count pins $pattern not on the $edge edge: [lrange $wrong 0 4]"
  } else {
    pass "$count pins $pattern on the $edge edge"
  }
}

proc layer_number { name } {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# Routing layers
set top_layer [expr { $level eq "stc_channel" ? "M5" : "M7" }]
if { [setting MAX_ROUTING_LAYER] eq $top_layer } {
  pass "signal routing ends on $top_layer"
} else {
  fail "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], planned $top_layer"
}
set high_pins {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } { continue }
  set layer [lindex [pin_box $bterm] 4]
  if { $layer ne "" && [layer_number $layer] > [layer_number $top_layer] } { lappend high_pins [$bterm getName] }
}
if { [llength $high_pins] == 0 } {
  pass "no signal pin above $top_layer"
} else {
  fail "signal pins above $top_layer: [lrange $high_pins 0 4]"
}

if { $level eq "stc_channel" } {
  # Partition outline and pins
  if { $die_width > $die_height } {
    pass [format "partition outline %.2f x %.2f um is wide" $die_width $die_height]
  } else {
    fail [format "partition outline %.2f x %.2f um is not wide" $die_width $die_height]
  }
  expect_edge "lane_d*" south
  expect_edge "lclk*" south
  foreach pattern {out_* cap_* lane_phase* lane_aligned* lane_err* wl_* w_switch frame_slot* lane_offset* cclk} {
    expect_edge $pattern north
  }
  lassign [pin_box [$block findBTerm cclk]] x0 y0 x1 y1
  set offset [expr { abs(($x0 + $x1) / 2 - $die_width / 2) }]
  if { $offset <= 2.0 } {
    pass [format "cclk pin %.2f um from the middle of the north edge" $offset]
  } else {
    fail [format "cclk pin %.2f um from the middle of the north edge" $offset]
  }
} else {
  # Outline
  set aspect [expr { $die_width / $die_height }]
  if { $aspect >= 3.5 && $aspect <= 4.5 } {
    pass [format "die %.2f x %.2f um, aspect %.2f" $die_width $die_height $aspect]
  } else {
    fail [format "die %.2f x %.2f um, aspect %.2f, planned near 4" $die_width $die_height $aspect]
  }

  # Partitions in a row along the south edge
  set partitions {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "stc_channel" } { lappend partitions $inst }
  }
  set partitions [lsort -command { apply { { a b } { expr { [lindex [$a getLocation] 0] - [lindex [$b getLocation] 0] } } } } $partitions]
  set names [lmap inst $partitions { $inst getName }]
  if { $names eq {u_chan0 u_chan1 u_chan2 u_chan3} } {
    pass "partitions west to east: $names"
  } else {
    fail "partitions west to east: $names"
  }
  set previous ""
  foreach inst $partitions {
    set box [$inst getBBox]
    if { [$inst getOrient] ne "R0" } { fail "[$inst getName] orientation [$inst getOrient]" }
    if { [um [expr { [$box yMin] - [$die yMin] }]] > 2.0 } { fail "[$inst getName] is not at the south edge" }
    if { $previous ne "" } {
      set gap [um [expr { [$box xMin] - [[$previous getBBox] xMax] }]]
      if { $gap > 12.0 } {
        fail [format "channel %s to %s is %.2f um" [$previous getName] [$inst getName] $gap]
      } else {
        pass [format "channel %s to %s is %.2f um" [$previous getName] [$inst getName] $gap]
      }
    }
    set previous $inst
  }
  set strip_bottom [um [[[lindex $partitions 0] getBBox] yMax]]

  # SRAMs: orientation, place in the strip above their partition, halo
  set expected_orient [dict create fakeram7_128x64 MY fakeram7_256x32 R0]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![dict exists $expected_orient $master] } { continue }
    set box [$inst getBBox]
    if { [$inst getOrient] ne [dict get $expected_orient $master] } {
      fail "[$inst getName] orientation [$inst getOrient], planned [dict get $expected_orient $master]"
      continue
    }
    if { [um [$box yMin]] < $strip_bottom } {
      fail "[$inst getName] reaches below the north strip"
      continue
    }
    regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> slice
    set partition [lindex $partitions $slice]
    set centre [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    set pbox [$partition getBBox]
    if { $centre < [um [$pbox xMin]] - 12.0 || $centre > [um [$pbox xMax]] + 12.0 } {
      fail "[$inst getName] is not above [$partition getName]"
      continue
    }
    set crowded {}
    foreach other [$block getInsts] {
      if { [[$other getMaster] isBlock] || ![$other isPlaced] } { continue }
      set obox [$other getBBox]
      set dx [expr { max([$box xMin] - [$obox xMax], [$obox xMin] - [$box xMax]) }]
      set dy [expr { max([$box yMin] - [$obox yMax], [$obox yMin] - [$box yMax]) }]
      if { [um [expr { max($dx, $dy) }]] < 1.99 } { lappend crowded [$other getName] }
    }
    if { [llength $crowded] > 0 } {
      fail "[llength $crowded] cells within the 2 um halo of [$inst getName]"
    } else {
      pass "[$inst getName] $master [$inst getOrient], above [$partition getName], halo clear"
    }
  }

  # Pins
  expect_edge "lane_d*" south
  expect_edge "lclk*" south
  foreach pattern {out_valid* out_tag* out_data*} { expect_edge $pattern north }
  foreach pattern {cclk pclk crst_n prst_n lrst_n frame_ref apb_* servo_* scan_* test_mode} {
    expect_edge $pattern west
  }
  set low_west {}
  foreach bterm [$block getBTerms] {
    if { [pin_edge $bterm] eq "west" && [lindex [pin_box $bterm] 1] < $strip_bottom } { lappend low_west [$bterm getName] }
  }
  if { [llength $low_west] == 0 } {
    pass "west pins lie on the strip's part of the west edge"
  } else {
    fail "west pins below the strip: [lrange $low_west 0 4]"
  }
  for { set lane 0 } { $lane < 16 } { incr lane } {
    set pbox [[lindex $partitions [expr { $lane / 4 }]] getBBox]
    lassign [pin_box [$block findBTerm "lclk\[$lane\]"]] x0
    if { $x0 < [um [$pbox xMin]] || $x0 > [um [$pbox xMax]] } { fail "lclk\[$lane\] is not under its partition" }
  }
  set previous -1.0
  set ordered 1
  for { set combiner 0 } { $combiner < 8 } { incr combiner } {
    lassign [pin_box [$block findBTerm "out_valid\[$combiner\]"]] x0
    if { $x0 <= $previous } { set ordered 0 }
    set previous $x0
  }
  if { $ordered } {
    pass "output pins in track order, west to east"
  } else {
    fail "output pins not in track order"
  }

  # Supply layers
  if { [setting MAX_ROUTING_LAYER] eq "M7" } {
    set supply_layers {}
    foreach net [$block getNets] {
      if { ![$net isSpecial] } { continue }
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if { ![$box isVia] } { dict set supply_layers [[$box getTechLayer] getName] 1 }
        }
      }
    }
    if { [dict exists $supply_layers M8] && [dict exists $supply_layers M9] } {
      pass "power mesh on M8 and M9"
    } else {
      fail "no power mesh on M8 and M9: [dict keys $supply_layers]"
    }
  }
}

# Scan chains: each scan input leads through scan flops of one clock domain to its output
proc clock_source { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 40 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } { set driver [$candidate getInst] }
    }
    if { $driver eq "" } { return "undriven" }
    set input [$driver findITerm CLK]
    if { $input eq "NULL" } { set input [$driver findITerm A] }
    if { $input eq "NULL" } { return "[$driver getName]" }
    set net [$input getNet]
  }
  return "unknown"
}

# Buffers and inverters, which the timing repair puts into a chain where a flop's QN also
# drives logic
proc passes_through { inst } {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# Loads of a net, seen through buffers and inverters
proc sinks { net } {
  set result {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] } { continue }
    if { [passes_through $inst] } {
      set result [concat $result [sinks [[$inst findITerm Y] getNet]]]
    } else {
      lappend result $iterm
    }
  }
  return $result
}

# Whether a net reaches an output port, through buffers and inverters
proc reaches_port { net name } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getName] eq $name } { return 1 }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [passes_through $inst] } {
      if { [reaches_port [[$inst findITerm Y] getNet] $name] } { return 1 }
    }
  }
  return 0
}

# Driver of a net, seen through buffers and inverters
proc source_of { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } { return $bterm }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } { continue }
    set inst [$iterm getInst]
    if { [passes_through $inst] } { return [source_of [[$inst findITerm A] getNet]] }
    return $iterm
  }
  return ""
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } { dict set scan_flops [$inst getName] 0 }
}
set chains 0
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain] } { continue }
  set net [$bterm getNet]
  set partition_pin ""
  foreach iterm [sinks $net] {
    if { [[[$iterm getInst] getMaster] isBlock] } { set partition_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  }
  if { $partition_pin ne "" } {
    set expected "u_chan[expr { $chain / 8 }]/scan_in\[[expr { $chain % 8 }]\]"
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set out_pin ""
    set driver [source_of $out_net]
    if { [string match "*dbITerm*" $driver] } {
      set out_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    }
    if { $partition_pin eq $expected && $out_pin eq "u_chan[expr { $chain / 8 }]/scan_out\[[expr { $chain % 8 }]\]" } {
      pass "scan chain $chain runs through $partition_pin"
    } else {
      fail "scan chain $chain enters $partition_pin and leaves $out_pin"
    }
    incr chains
    continue
  }
  set length 0
  set domains [dict create]
  set reached ""
  for { set step 0 } { $step < 100000 && $net ne "NULL" } { incr step } {
    if { [reaches_port $net "scan_out\[$chain\]"] } {
      set reached "scan_out\[$chain\]"
      break
    }
    set next "NULL"
    foreach iterm [sinks $net] {
      set inst [$iterm getInst]
      if { [string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI" } {
        dict set scan_flops [$inst getName] 1
        dict set domains [clock_source [$inst findITerm CLK]] 1
        incr length
        set next [[$inst findITerm QN] getNet]
      }
    }
    set net $next
  }
  incr chains
  if { $reached eq "" } {
    fail "scan chain $chain does not reach scan_out\[$chain\] ($length flops)"
  } elseif { [dict size $domains] != 1 } {
    fail "scan chain $chain mixes clocks: [dict keys $domains]"
  } else {
    pass "scan chain $chain: $length flops on [dict keys $domains]"
  }
}
set expected_chains [expr { $level eq "stc_channel" ? 8 : 40 }]
if { $chains != $expected_chains } { fail "$chains scan chains, planned $expected_chains" }
set loose [lmap {name used} $scan_flops { if { $used } { continue } else { set name } }]
if { [llength $loose] > 0 } {
  fail "[llength $loose] scan flops on no chain: [lrange $loose 0 4]"
} else {
  pass "every scan flop is on a chain"
}

# Spare cells. An ECO's list of the spares it took comes from the environment, because the
# level's own settings describe the base.
source [file join [file dirname [file normalize [info script]]] spare_plan.tcl]
set spare_settings [dict filter $settings key SPARE_*]
if { [info exists ::env(SPARE_USED)] } {
  dict set spare_settings SPARE_USED $::env(SPARE_USED)
}
check_spare_plan $block $spare_settings 0

puts "floorplan check of $level: $checked passed, $failures failed"
if { $failures > 0 || $checked == 0 } {
  exit 1
}
exit 0
