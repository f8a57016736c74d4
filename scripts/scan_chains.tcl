# Scan chains of a placed or routed level, traced from its database, and the netlist to shift them in
# Run with LEVEL and OUT set, and either ODB or LEFS and DEF; FAULT names a script that damages
# the netlist after the chains are traced. At the top, PARTITION names the chains.tcl that the
# partition's own trace wrote.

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

# Partition chains, as traced in the partition's own layout
set partition_chains {}
if { [info exists ::env(PARTITION)] } {
  source $::env(PARTITION)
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

# Clock port that drives a net, and whether the clock reaches it inverted
proc clock_source { net } {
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

proc clock_of { inst } {
  return [clock_source [[$inst findITerm CLK] getNet]]
}

# A partition's clock pin, followed out to the top's port
proc block_clock { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } { return [list "[$inst getName]/$pin" 0] }
  return [clock_source [$iterm getNet]]
}

# Next capture in half periods after time now: rising edges fall on even counts, falling on odd
proc capture { now falling } {
  set next [expr { int(floor($now)) + 1 }]
  if { ($next % 2) != $falling } { incr next }
  return $next
}

# Runs of flops on one clock and edge, as a chain's flops are listed for the level above
proc extend { runs clock edge count } {
  lassign [lindex $runs end] last_clock last_edge last_count
  if { [llength $runs] > 0 && $last_clock eq $clock && $last_edge == $edge } {
    return [lreplace $runs end end [list $clock $edge [expr { $last_count + $count }]]]
  }
  return [lappend runs [list $clock $edge $count]]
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
  set inner 0
  set runs {}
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
      set pin [[$object getMTerm] getName]
      if { ![info exists partition_level] || [[$inst getMaster] getName] ne $partition_level
           || ![regexp {^scan_in\[(\d+)\]$} $pin -> inner_chain] || ![dict exists $partition_chains $inner_chain] } {
        set problem "reaches [$inst getName]/$pin, which has no traced partition chain"
        break
      }

      # The partition's flops, each on its own edge of the top's clock that drives its pin
      foreach run [dict get $partition_chains $inner_chain runs] {
        lassign $run pin_clock pin_edge count
        lassign [block_clock $inst $pin_clock] clock inverted
        dict set clocks $clock 1
        set edge [expr { $pin_edge ^ $inverted }]
        set runs [extend $runs $clock $edge $count]
        for { set stage 0 } { $stage < $count } { incr stage } { set time [capture $time $edge] }
        incr flops $count
        incr inner $count
        incr falling [expr { $edge * $count }]
      }
      set parity [expr { $parity ^ [dict get $partition_chains $inner_chain inverted] }]
      set net [[$inst findITerm "scan_out\[$inner_chain\]"] getNet]
    } else {
      lassign [clock_of $object] clock inverted
      dict set clocks $clock 1
      set edge [expr { [string match SDFL* [[$object getMaster] getName]] ^ $inverted }]
      set runs [extend $runs $clock $edge 1]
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
  lappend rows [list $chain [join [dict keys $clocks] ,] $flops $falling $inner $latency $parity $runs]
}

# Chain table, for the report and for the bench
set report [open $out/chains.rpt w]
puts $report [format "%-6s %-12s %7s %8s %9s %8s %9s" chain clock flops falling partition latency inverted]
foreach row $rows {
  puts $report [format "%-6s %-12s %7s %8s %9s %8s %9s" {*}[lrange $row 0 6]]
}
close $report

# The chains again as the top's trace reads them, the flops of each in runs of clock pin and edge
set listing [open $out/chains.tcl w]
puts $listing [list set partition_level $level]
foreach row $rows {
  lassign $row chain clock flops falling inner latency parity runs
  puts $listing [list dict set partition_chains $chain runs $runs]
  puts $listing [list dict set partition_chains $chain inverted $parity]
}
close $listing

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
