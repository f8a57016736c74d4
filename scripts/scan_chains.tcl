# Scan chains of a placed or routed level, traced from its database, and the netlist to shift them in
# Run with LEVEL and OUT set, and either ODB or LEFS and DEF; FAULT names a script that damages
# the netlist after the chains are traced.

set level $::env(LEVEL)
set out $::env(OUT)
file mkdir $out

if { [info exists ::env(ODB)] } {
  read_db $::env(ODB)
} else {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
}
set block [ord::get_db_block]

# The partitions' stand-in at the top shifts chain k of u_chanN through 8N + k + 1 flops
proc block_stages { inst pin } {
  if { ![regexp {^u_chan(\d+)$} [$inst getName] -> copy] || ![regexp {^scan_in\[(\d+)\]$} $pin -> chain] } {
    error "unexpected block pin [$inst getName]/$pin on a scan chain"
  }
  return [expr { 8 * $copy + $chain + 1 }]
}

proc inverting { master } {
  return [regexp {^(INV|CKINV)} $master]
}

proc buffering { master } {
  return [regexp {^(BUF|HB)} $master]
}

# Chain elements that a net reaches through buffers and inverters: scan inputs of flops and of
# blocks, and scan outputs, each with the number of inversions on the way
proc reached { net parity } {
  set found {}
  foreach bterm [$net getBTerms] {
    if { [string match scan_out* [$bterm getName]] } { lappend found [list port [$bterm getName] $parity] }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [[$inst getMaster] isBlock] } {
      if { [string match scan_in* $pin] } { lappend found [list block $iterm $parity] }
    } elseif { [string match SDF* $master] && $pin eq "SI" } {
      lappend found [list flop $inst $parity]
    } elseif { [buffering $master] || [inverting $master] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          set found [concat $found [reached [$output getNet] [expr { $parity ^ [inverting $master] }]]]
        }
      }
    }
  }
  return $found
}

# Clock port of a flop, and whether the clock reaches it inverted
proc clock_of { inst } {
  set net [[$inst findITerm CLK] getNet]
  set parity 0
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] { return [list [$bterm getName] $parity] }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
    }
    if { $driver eq "" } { return [list undriven $parity] }
    set master [[$driver getMaster] getName]
    if { [inverting $master] } { set parity [expr { $parity ^ 1 }] }
    set input [$driver findITerm CLK]
    if { $input eq "NULL" } { set input [$driver findITerm A] }
    if { $input eq "NULL" } { return [list [$driver getName] $parity] }
    set net [$input getNet]
  }
  return [list unknown $parity]
}

# Next capture in half periods after time now: rising edges fall on even counts, falling on odd
proc capture { now falling } {
  set next [expr { int(floor($now)) + 1 }]
  if { ($next % 2) != $falling } { incr next }
  return $next
}

set failures 0
set rows {}
set chain_count [expr { $level eq "stc_channel" ? 8 : 40 }]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_name "scan_out\[$chain\]"
  if { $in_port eq "NULL" || [$in_port getNet] eq "NULL" } {
    puts "FAIL chain $chain: scan_in\[$chain\] is missing or unconnected"
    incr failures
    continue
  }

  # Walk the chain; bits enter a quarter period after a rising edge
  set net [$in_port getNet]
  set parity 0
  set time 0.5
  set flops 0
  set falling 0
  set stages 0
  set clocks {}
  set problem ""
  for { set step 0 } { $step < 100000 } { incr step } {
    set targets [reached $net $parity]
    if { [llength $targets] != 1 } {
      set problem "[llength $targets] chain elements follow step $step"
      break
    }
    lassign [lindex $targets 0] kind object parity
    if { $kind eq "port" } {
      if { $object ne $out_name } { set problem "reaches $object" }
      break
    } elseif { $kind eq "block" } {
      set inst [$object getInst]
      dict set clocks [$inst getName] 1
      set count [block_stages $inst [[$object getMTerm] getName]]
      incr stages $count
      for { set stage 0 } { $stage < $count } { incr stage } { set time [capture $time 0] }
      regsub {scan_in} [[$object getMTerm] getName] {scan_out} out_pin
      set net [[$inst findITerm $out_pin] getNet]
    } else {
      lassign [clock_of $object] clock inverted
      dict set clocks $clock 1
      set edge [expr { [string match SDFL* [[$object getMaster] getName]] ^ $inverted }]
      incr falling $edge
      incr flops
      set time [capture $time $edge]
      set parity [expr { $parity ^ 1 }]
      set net [[$object findITerm QN] getNet]
    }
    if { $net eq "NULL" } {
      set problem "ends unconnected after $flops flops"
      break
    }
  }
  if { $problem ne "" } {
    puts "FAIL chain $chain: $problem"
    incr failures
    continue
  }
  set latency [expr { int(ceil(($time - 0.5) / 2.0)) }]
  lappend rows [list $chain [join [dict keys $clocks] ,] $flops $falling $stages $latency $parity]
}

# Chain table, for the report and for the bench
set report [open $out/chains.rpt w]
puts $report [format "%-6s %-12s %7s %8s %7s %8s %9s" chain clock flops falling block latency inverted]
foreach row $rows {
  puts $report [format "%-6s %-12s %7s %8s %7s %8s %9s" {*}$row]
}
close $report

set include [open $out/chains.svh w]
puts $include "localparam int CHAINS = $chain_count;"
puts $include "localparam int LATENCY \[CHAINS\] = '{[join [lmap row $rows { lindex $row 5 }] {, }]};"
puts $include "localparam bit INVERTED \[CHAINS\] = '{[join [lmap row $rows { lindex $row 6 }] {, }]};"
close $include

if { [info exists ::env(FAULT)] } {
  source $::env(FAULT)
}

# Netlist, and empty modules for the cells that have no signal pins
write_verilog $out/netlist.v
set stubs [open $out/physical_cells.v w]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } { incr signals }
    }
    if { $signals == 0 } { puts $stubs "module [$master getName]; endmodule" }
  }
}
close $stubs

puts "scan chains of $level: [llength $rows] traced, $failures failed"
exit [expr { $failures > 0 || [llength $rows] != $chain_count }]
