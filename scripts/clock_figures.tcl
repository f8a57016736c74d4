# Clock insertion and skew at SS, on a level's database or on the flat netlists of the top
# Run with LEVEL, SDCS and either ODB, or LEFS and NETLISTS (the partition's, then the top's).
# SPEFS lists parasitics as INSTANCE=FILE, with an empty instance for the top's own. ROUTED=1
# marks a layout after the clock tree, which is timed only with its extracted parasitics.

set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0
set measured 0

proc fail { message } {
  global failures
  puts "FAIL $message"
  incr failures
}

proc stop { message } {
  fail $message
  puts "clock figures of $::level: stopped"
  exit 1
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
    if { ![file readable $netlist] } {
      stop "no netlist $netlist"
    }
    read_verilog $netlist
  }
  link_design -hier $level
}
set block [ord::get_db_block]

# Extracted parasitics
set spefs [expr { [info exists ::env(SPEFS)] ? $::env(SPEFS) : "" }]
set routed [expr { [info exists ::env(ROUTED)] && $::env(ROUTED) eq "1" }]
set wired 0
foreach net [$block getNets] {
  if { [$net getWire] ne "NULL" } { incr wired }
}
if { $wired > 0 } {
  set routed 1
}
if { $routed && $spefs eq "" } {
  stop "$level is routed and no extracted parasitics were given, so its clock wires would not count"
}
foreach entry $spefs {
  lassign [split $entry =] instance spef
  if { ![file readable $spef] } {
    stop "no parasitics $spef"
  }
  if { $instance eq "" } {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

# Functional constraints. The sign-off run's own reading is in ns, so the units change around it.
if { ![info exists ::env(SDCS)] || $::env(SDCS) eq "" } {
  stop "no constraints given"
}
foreach sdc $::env(SDCS) {
  if { ![file readable $sdc] } {
    stop "no constraints $sdc"
  }
  if { [file tail $sdc] eq "effective.sdc" } {
    set_cmd_units -time ns -capacitance fF -resistance kohm
    read_sdc $sdc
    set_cmd_units -time ps -capacitance fF -resistance kohm
  } else {
    read_sdc $sdc
  }
}
set_propagated_clock [all_clocks]

# Without extracted parasitics, a placed database is estimated from its placement
if { $spefs eq "" } {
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

# Every net of the trees must carry its extracted parasitics, or its wires would count as ideal
if { $spefs ne "" } {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if { ![regexp {Found \d+ unannotated drivers} $annotation] } {
    stop "no parasitic annotation report"
  }
  set bare 0
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if { $name eq "" || [string match Found* $name] } { continue }
    set pin [get_pins -quiet $name]
    if { $pin eq "" } { set pin [get_ports -quiet $name] }
    if { $pin eq "" } {
      stop "cannot read the line '$line' of the parasitic annotation report"
    }
    if { [llength [get_property $pin clocks]] > 0 } {
      incr bare
      if { $bare <= 5 } { fail "clock net driven by $name has no extracted parasitics" }
    }
  }
  if { $bare > 0 } {
    puts "clock figures of $level: $bare clock nets without parasitics"
    exit 1
  }
  puts "note: every clock net carries extracted parasitics"
}

# Latency of a register's active edge. Insertion is the latest late arrival. Skew is the spread of
# the arrivals taken midway between early and late, so that the derates do not count as skew.
# SRAM clock pins are counted apart from the registers, and together with them for the limits.
proc arrivals { clock pins edge { kind registers } } {
  set offset [expr { $edge eq "fall" ? [get_property $clock period] / 2.0 : 0.0 }]
  set result {}
  foreach pin $pins {
    set macro [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]
    if { $macro != ($kind eq "macros") } { continue }
    set late [expr { [get_property $pin arrival_max_$edge] - $offset }]
    set early [expr { [get_property $pin arrival_min_$edge] - $offset }]
    lappend result [list [get_full_name $pin] $late [expr { ($late + $early) / 2.0 }]]
  }
  return $result
}

proc clock_registers { clock { kind registers } } {
  set rising [all_registers -rise_clock $clock -clock_pins -edge_triggered]
  set falling [all_registers -fall_clock $clock -clock_pins -edge_triggered]
  return [concat [arrivals $clock $rising rise $kind] [arrivals $clock $falling fall $kind]]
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

# cclk over every register of the level, the partitions' too in a flat run, and over the registers
# and SRAM clock pins together
set core [clock_registers [get_clocks cclk]]
set macros [clock_registers [get_clocks cclk] macros]
if { [llength $core] == 0 } {
  fail "cclk reaches no register"
} else {
  judge "cclk insertion over [llength $core] registers" [insertion $core] 600
  judge "cclk skew over [llength $core] registers" [spread $core] 100
}
if { $level eq "hayle_stc" && [llength $macros] != 12 } {
  fail "cclk reaches [llength $macros] SRAM clock pins, not 12"
} elseif { [llength $macros] > 0 } {
  puts [format "note: cclk at %d SRAM clock pins %.0f to %.0f ps" [llength $macros] \
    [tcl::mathfunc::min {*}[lmap macro $macros { lindex $macro 2 }]] [insertion $macros]]
  set both [concat $core $macros]
  judge "cclk insertion over [llength $core] registers and [llength $macros] SRAM clock pins" [insertion $both] 600
  judge "cclk skew over [llength $core] registers and [llength $macros] SRAM clock pins" [spread $both] 100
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
