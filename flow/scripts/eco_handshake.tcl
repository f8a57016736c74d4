# Release 1.4 ECO on the base's routed top: two spares rewired, the changed nets left unrouted

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(ECO_START)
source [file dirname [info script]]/eco_handshake_edit.tcl

set block [ord::get_db_block]
set out $::env(ECO_OUT)
set cell_count [llength [$block getInsts]]

# A spare is free while its output drives nothing and every input sits on a tie cell's net
proc tie_net { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

proc free_spare { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" } { continue }
    if { [$iterm isOutputSignal] && [llength [$net getITerms]] > 1 } { return 0 }
    if { [$iterm isInputSignal] && ![tie_net $net] } { return 0 }
  }
  return 1
}

proc center_of { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}

# Both gates come from one cluster, so that only one tie net loses inputs: the cluster whose free
# NAND2 and inverter lie nearest the cclk handshake reset synchronizer, whose three pins they drive
proc distance { inst place } {
  lassign [center_of $inst] x y
  return [expr { abs($x - [lindex $place 0]) + abs($y - [lindex $place 1]) }]
}

proc nearest_free { insts master_pattern place } {
  set best ""
  foreach inst $insts {
    if { ![string match $master_pattern [[$inst getMaster] getName]] || ![free_spare $inst] } { continue }
    if { $best eq "" || [distance $inst $place] < [distance $best $place] } {
      set best $inst
    }
  }
  return $best
}

set points [lmap inst [eco_insts $block u_core_handshake_reset.*] { center_of $inst }]
set place [list [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points] }] \
  [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points] }]]
set clusters {}
foreach inst [$block getInsts] {
  if { [regexp {^(spare_\d+_.*)_[a-z0-9]+_\d+$} [$inst getName] -> cluster] } {
    dict lappend clusters $cluster $inst
  }
}
set best_cost ""
dict for { cluster insts } $clusters {
  set nand [nearest_free $insts NAND2x1_* $place]
  set inverter [nearest_free $insts INVx1_* $place]
  if { $nand eq "" || $inverter eq "" } { continue }
  set cost [expr { [distance $nand $place] + [distance $inverter $place] }]
  if { $best_cost eq "" || $cost < $best_cost } {
    set best_cost $cost
    set spares [list $nand $inverter]
  }
}
if { $best_cost eq "" } {
  utl::error FLW 924 "ECO: no spare cluster has a free NAND2 and inverter."
}
lassign $spares nand inverter
set micron [$block getDbUnitsPerMicron]
foreach inst $spares {
  puts [format "ECO: %s (%s), %.2f um from the synchronizer" [$inst getName] [[$inst getMaster] getName] \
    [expr { [distance $inst $place] / double($micron) }]]
}

set before [eco_net_members $block]
eco_handshake_edit $block $nand $inverter

# Inputs left open or without a driver go to the low tie of the nearest spare cluster
set ties [lmap inst [$block getInsts] {
  if { ![string match spare_*_tie_low [$inst getName]] } { continue }
  set inst
}]
proc nearest_tie { inst ties } {
  set place [center_of $inst]
  set best ""
  foreach tie $ties {
    if { $best eq "" || [distance $tie $place] < [distance $best $place] } {
      set best $tie
    }
  }
  return [[$best findITerm L] getNet]
}

set suspects [list $nand $inverter]
foreach name [eco_changed_nets $before [eco_net_members $block]] {
  foreach iterm [[$block findNet $name] getITerms] {
    lappend suspects [$iterm getInst]
  }
}
foreach inst [lsort -unique $suspects] {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set net [$iterm getNet]
    if { $net ne "NULL" && [eco_has_driver $net] } { continue }
    set tie [nearest_tie $inst $ties]
    if { $net ne "NULL" } { $iterm disconnect }
    $iterm connect $tie
    puts "ECO: [$inst getName]/[[$iterm getMTerm] getName] tied to [$tie getName]"
  }
}

# Changed nets lose their wires, which the routing session draws again
set changed [eco_changed_nets $before [eco_net_members $block]]
foreach name $changed {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 925 "ECO: net $name was removed."
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $changed] nets changed: $changed"

if { [llength [$block getInsts]] != $cell_count } {
  utl::error FLW 926 "ECO: the cell count moved from $cell_count to [llength [$block getInsts]]."
}

set file [open $out/changed_nets.txt w]
puts $file [join $changed \n]
close $file
set file [open $out/spares.txt w]
foreach inst [list $nand $inverter] {
  puts $file "[$inst getName] [[$inst getMaster] getName]"
}
close $file
write_def $out/patched.def
