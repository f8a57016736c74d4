# Port buffers kept through every repair

# Every switching port must meet a buffer first. Placement's port buffers can be taken out again by
# the timing-driven placer's rebuffering or by the repair's buffer removal, as prst_n's was in one
# top layout, so each port whose only load or driver is a buffer keeps it by dont_touch, and a port
# that lost its buffer gets a new one. Clock ports drive their trees and are left alone. The
# procedures come from the scan stitch that sources this file.

set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set kept 0
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net isSpecial] || [$bterm getSigType] ne "SIGNAL" } { continue }
  set name [$bterm getName]
  if { [lsearch -exact $clock_ports $name] >= 0 } { continue }

  if { [$bterm getIoType] eq "INPUT" } {
    set loads [lmap iterm [$net getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]
    if { [llength $loads] == 0 } { continue }
    if { [llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
      [[lindex $loads 0] getInst] setDoNotTouch 1
      incr kept
      continue
    }
    set inner [odb::dbNet_create $block "${name}_buffered"]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $inner
    }
    port_buffer $bterm $net $inner port_buffer_$added
    incr added
  } elseif { [$bterm getIoType] eq "OUTPUT" } {
    set driver [driver_of $net]
    if { $driver eq "" } { continue }
    set others [lmap iterm [$net getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]
    if { [llength $others] == 0 && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
      [$driver getInst] setDoNotTouch 1
      incr kept
      continue
    }
    $bterm disconnect
    set outer [odb::dbNet_create $block "${name}_port"]
    $bterm connect $outer
    port_buffer $bterm $net $outer port_buffer_$added
    incr added
  }
}
global_connect
puts "Ports: $kept buffers kept, $added added"
