# Scan chains, stitched by location after global placement

# Each chain holds the flops of one clock domain. SCAN_CHAINS gives the domains in chain order,
# each as its clock port and the number of chains it takes.

# Clock port of a flop: back through clock gates and buffers
proc clock_port { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { $net ne "NULL" } {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
    }
    if { $driver eq "" } { return "" }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [string match BUF* $master] } {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc output_net { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Buffer beside a port, from net_in to net_out (a new net if empty); returns the output net.
# Timing repair would take it out again where the port has slack, so it is kept by dont_touch.
proc port_buffer { bterm net_in net_out name } {
  set block [$bterm getBlock]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  set pin [$bterm getBBox]
  $inst setLocation [$pin xMin] [$pin yMin]
  $inst setPlacementStatus PLACED
  if { $net_out eq "" } {
    set net_out [odb::dbNet_create $block "${name}_out"]
  }
  [$inst findITerm A] connect $net_in
  [$inst findITerm Y] connect $net_out
  $inst setDoNotTouch 1
  return $net_out
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return ""
}

# Loop order: east along the north half of the flops, back west along the south half, so that a
# chain starts and ends at the west end of its band, where the scan pins of the top are
proc loop_order { insts } {
  set by_y [lsort -integer -decreasing -index 1 [lmap inst $insts { list $inst [lindex [$inst getLocation] 1] }]]
  set half [expr { [llength $by_y] / 2 }]
  set north [lmap item [lrange $by_y 0 [expr { $half - 1 }]] { lindex $item 0 }]
  set south [lmap item [lrange $by_y $half end] { lindex $item 0 }]
  return [concat [by_x $north -increasing] [by_x $south -decreasing]]
}

proc by_x { insts order } {
  set keyed [lmap inst $insts { list $inst [lindex [$inst getLocation] 0] }]
  return [lmap item [lsort -integer $order -index 1 $keyed] { lindex $item 0 }]
}

set block [ord::get_db_block]

set domains {}
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } { continue }
  dict lappend domains [clock_port $inst] $inst
}

set chain $::env(SCAN_FIRST_CHAIN)
foreach spec $::env(SCAN_CHAINS) {
  regexp {^(.*):(\d+)$} $spec -> port count
  if { ![dict exists $domains $port] } {
    utl::error FLW 801 "Scan: no flop is clocked from $port."
  }

  # Horizontal bands of equal count, one chain each
  set by_y [lmap item [lsort -integer -decreasing -index 1 [lmap inst [dict get $domains $port] {
    list $inst [lindex [$inst getLocation] 1] }]] { lindex $item 0 }]
  set size [expr { int(ceil(double([llength $by_y]) / $count)) }]
  for { set band 0 } { $band < $count } { incr band } {
    set members [lrange $by_y [expr { $band * $size }] [expr { ($band + 1) * $size - 1 }]]

    # Falling-edge flops shift first, so that no bit passes two flops in one clock
    set falling [lmap inst $members { if { [string match SDFL* [[$inst getMaster] getName]] } { set inst } else { continue } }]
    set rising [lmap inst $members { if { [string match SDFH* [[$inst getMaster] getName]] } { set inst } else { continue } }]
    set order [concat [loop_order $falling] [loop_order $rising]]

    # Chain input: the net behind the port's input buffer. A port that the RTL leaves unread has
    # none, and gets one here, because every switching port must meet a buffer first.
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set previous [$bterm getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "scan_in_$chain"]
      $bterm connect $previous
    }
    set loads [lmap iterm [$previous getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]
    if { [llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
      set previous [output_net [[[lindex $loads 0] getInst] findITerm Y]]
    } else {
      set previous [port_buffer $bterm $previous "" scan_in_${chain}_buffer]
    }
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [output_net [$inst findITerm QN]]
    }

    # Chain output: the RTL ties the port low; the tie cell goes and the last flop drives it,
    # through the port's output buffer where there is one
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$bterm getNet]
    set driver [driver_of $port_net]
    if { $driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
      set input [[$driver getInst] findITerm A]
      set tie_net [$input getNet]
      $input disconnect
      $input connect $previous
    } else {
      set tie_net $port_net
      $bterm disconnect
      set port_net [odb::dbNet_create $block "scan_out_$chain"]
      $bterm connect $port_net
      port_buffer $bterm $previous $port_net scan_out_${chain}_buffer
    }
    set tie [driver_of $tie_net]
    if { $tie ne "" && [string match TIE* [[[$tie getInst] getMaster] getName]] \
        && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0 } {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $tie_net
    }

    puts "Scan: chain $chain on $port, [llength $falling] falling and [llength $rising] rising flops"
    incr chain
  }
  dict unset domains $port
}
dict for { port insts } $domains {
  utl::error FLW 802 "Scan: [llength $insts] flops on $port belong to no chain."
}

# The port buffers are new cells, so their supply pins join the grid nets here
global_connect

if { [info exists ::env(KEEP_PORT_BUFFERS)] && $::env(KEEP_PORT_BUFFERS) } {
  source [file join [file dirname [info script]] port_buffers.tcl]
}
