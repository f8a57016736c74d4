# Clock insertion and skew at SS, on a level's database or on the flat netlists of the top
# Run with LEVEL set and either ODB, or LEFS and NETLISTS (the partition's, then the top's);
# SPEFS lists parasitics as INSTANCE=FILE, with an empty instance for the top's own.

set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0
set measured 0

proc fail { message } {
  global failures
  puts "FAIL $message"
  incr failures
}

# Slow corner: every threshold voltage, then the SRAMs, whose views are in ns
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] {
      read_liberty $lib
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

if { [info exists ::env(ODB)] } {
  read_db $::env(ODB)
} else {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
  }
  link_design $level
}
set block [ord::get_db_block]

if { [info exists ::env(SPEFS)] && $::env(SPEFS) ne "" } {
  foreach entry $::env(SPEFS) {
    lassign [split $entry =] instance spef
    if { $instance eq "" } {
      read_spef $spef
    } else {
      read_spef -path $instance $spef
    }
  }
}

# Functional clocks
read_sdc constraints/${level}_func.sdc
read_sdc constraints/${level}.sdc
set_propagated_clock [all_clocks]

# Without extracted parasitics, a placed database is estimated from its placement
if { ![info exists ::env(SPEFS)] || $::env(SPEFS) eq "" } {
  if { [info exists ::env(ODB)] } {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "note: parasitics estimated from the placement"
  } else {
    puts "note: no parasitics, so wires count as ideal"
  }
}

# A tree drives the registers from buffers; straight from the port means none was built
set clocks [get_clocks {cclk lclk_*}]
foreach clock $clocks {
  set name [get_name $clock]
  set port [lindex [get_property $clock sources] 0]
  set net [[$block findBTerm [get_full_name $port]] getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" } { incr direct }
  }
  if { $direct > 0 } {
    fail "$name: the port drives $direct clock pins directly, so the layout has no clock tree"
  }
}
if { $failures > 0 } {
  puts "clock figures of $level: no tree"
  exit 1
}

# Latency of a register's active edge. Insertion is the latest late arrival. Skew is the spread of
# the arrivals taken midway between early and late, so that the derates do not count as skew.
proc arrivals { clock pins edge } {
  set offset [expr { $edge eq "fall" ? [get_property $clock period] / 2.0 : 0.0 }]
  set result {}
  foreach pin $pins {
    if { [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]] } { continue }
    set late [expr { [get_property $pin arrival_max_$edge] - $offset }]
    set early [expr { [get_property $pin arrival_min_$edge] - $offset }]
    lappend result [list [get_full_name $pin] $late [expr { ($late + $early) / 2.0 }]]
  }
  return $result
}

proc clock_registers { clock } {
  set rising [all_registers -rise_clock $clock -clock_pins -edge_triggered]
  set falling [all_registers -fall_clock $clock -clock_pins -edge_triggered]
  return [concat [arrivals $clock $rising rise] [arrivals $clock $falling fall]]
}

proc spread { registers } {
  set middles [lmap register $registers { lindex $register 2 }]
  return [expr { [tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles] }]
}

proc insertion { registers } {
  return [tcl::mathfunc::max {*}[lmap register $registers { lindex $register 1 }]]
}

proc judge { text value limit } {
  global measured
  incr measured
  if { $value > $limit } {
    fail [format "%s %.0f ps, limit %.0f ps" $text $value $limit]
  } else {
    puts [format "ok   %s %.0f ps, limit %.0f ps" $text $value $limit]
  }
}

# cclk over every register of the level, the partitions' too in a flat run
set core [clock_registers [get_clocks cclk]]
if { [llength $core] == 0 } {
  fail "cclk reaches no register"
} else {
  judge "cclk insertion over [llength $core] registers" [insertion $core] 600
  judge "cclk skew over [llength $core] registers" [spread $core] 100
}

# Each lane clock: insertion over its registers, skew across its capture flops
foreach clock [get_clocks lclk_*] {
  set name [get_name $clock]
  set lane [clock_registers $clock]
  set capture {}
  foreach register $lane {
    if { [string match *u_rx*_capture* [lindex $register 0]] } { lappend capture $register }
  }
  if { [llength $lane] == 0 || [llength $capture] == 0 } {
    fail "$name reaches [llength $lane] registers and [llength $capture] capture flops"
    continue
  }
  judge "$name insertion over [llength $lane] registers" [insertion $lane] 350
  judge "$name skew over [llength $capture] capture flops" [spread $capture] 80
}

puts "clock figures of $level: $measured measured, $failures failed"
exit [expr { $failures > 0 || $measured == 0 }]
