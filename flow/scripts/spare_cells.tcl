# Spare cells, in clusters beside the control logic, after global placement

# A cluster is one copy of SPARE_MIX with a low and a high tie cell. Every spare input is tied:
# asynchronous set and reset pins high, all others low, the flops' clock pins too. Outputs stay
# open. The combinational spares and the ties are dont_touch so that repair never takes them;
# the flops stay free, because the tree builder stops on a dont_touch flop.
#
# SPARE_ANCHORS names the places first, as name=pattern[,pattern...]: a cluster goes to the mean
# place of the registers that match. Then a cluster goes to the register group farthest from every
# cluster, until there are SPARE_CLUSTERS of them and, where SPARE_REACH is set, every group has a
# cluster within that many um (SPARE_PLACE_REACH, where set). A register group is every flop of one
# module instance.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc center_of { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}

proc is_register { inst } {
  set master [$inst getMaster]
  return [expr { [$master isSequential] && [regexp {^S?DFF|^SDF} [$master getName]] }]
}

# Names as the netlist gives them, without the escapes of their brackets
proc plain_name { inst } {
  return [string map {\\ ""} [$inst getName]]
}

proc group_of { name } {
  if { [string first "." $name] >= 0 } {
    return [string range $name 0 [expr { [string last "." $name] - 1 }]]
  }
  regsub {[\[$].*} $name "" base
  return $base
}

# Register groups and their mean places
set groups [dict create]
set registers {}
foreach inst [$block getInsts] {
  if { [string match "spare_*" [$inst getName]] || ![is_register $inst] } { continue }
  lappend registers $inst
  dict lappend groups [group_of [plain_name $inst]] [center_of $inst]
}

proc mean_place { points } {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr { $sum_x + [lindex $point 0] }]
    set sum_y [expr { $sum_y + [lindex $point 1] }]
  }
  set count [llength $points]
  return [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
}

set group_places [dict create]
dict for {group points} $groups {
  dict set group_places $group [mean_place $points]
}

# Anchored clusters
set clusters {}
foreach anchor [regexp -all -inline {\S+} $::env(SPARE_ANCHORS)] {
  lassign [split $anchor "="] name patterns
  set points {}
  foreach inst $registers {
    foreach pattern [split $patterns ","] {
      if { [string match $pattern [plain_name $inst]] } {
        lappend points [center_of $inst]
        break
      }
    }
  }
  if { [llength $points] == 0 } {
    utl::error FLW 901 "spare anchor $name matches no register"
  }
  lappend clusters [list $name {*}[mean_place $points]]
}

# Clusters for the groups left farthest away
proc nearest_cluster { place clusters } {
  set best ""
  foreach cluster $clusters {
    lassign $cluster name x y
    set distance [expr { hypot([lindex $place 0] - $x, [lindex $place 1] - $y) }]
    if { $best eq "" || $distance < $best } { set best $distance }
  }
  return $best
}

# SPARE_PLACE_REACH, where set, is the reach that placement aims at, inside the plan's SPARE_REACH
set reach_name [expr { [info exists ::env(SPARE_PLACE_REACH)] ? "SPARE_PLACE_REACH" : "SPARE_REACH" }]
set reach [expr { [info exists ::env($reach_name)] ? $::env($reach_name) * $dbu : 0 }]
while { 1 } {
  set farthest ""
  set farthest_distance -1
  dict for {group place} $group_places {
    set distance [nearest_cluster $place $clusters]
    if { $distance > $farthest_distance } {
      set farthest $group
      set farthest_distance $distance
    }
  }
  set short [expr { [llength $clusters] < $::env(SPARE_CLUSTERS) }]
  set out_of_reach [expr { $reach > 0 && $farthest_distance > $reach }]
  if { !$short && !$out_of_reach } { break }
  regsub -all {[^A-Za-z0-9]+} $farthest "_" name
  lappend clusters [list [string trim $name "_"] {*}[dict get $group_places $farthest]]
}

# Cells of each cluster, in two rows around its place; detailed placement legalizes them
set low_master [$db findMaster $::env(SPARE_TIE_LOW)]
set high_master [$db findMaster $::env(SPARE_TIE_HIGH)]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set index 0
foreach cluster $clusters {
  lassign $cluster name x y
  set prefix [format "spare_%02d_%s" $index $name]
  incr index

  set cells {}
  set low [odb::dbInst_create $block $low_master "${prefix}_tie_low"]
  set high [odb::dbInst_create $block $high_master "${prefix}_tie_high"]
  set low_net [odb::dbNet_create $block "${prefix}_low"]
  set high_net [odb::dbNet_create $block "${prefix}_high"]
  [$low findITerm L] connect $low_net
  [$high findITerm H] connect $high_net
  lappend cells $low $high

  set position 0
  foreach master_name $::env(SPARE_MIX) {
    set master [$db findMaster $master_name]
    if { $master eq "NULL" } {
      utl::error FLW 902 "spare cell $master_name is not in the libraries"
    }
    regsub {_ASAP7.*} $master_name "" short_name
    set inst [odb::dbInst_create $block $master "${prefix}_[string tolower $short_name]_$position"]
    incr position
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set pin [[$iterm getMTerm] getName]
      if { $pin in {SETN RESETN} } {
        $iterm connect $high_net
      } else {
        $iterm connect $low_net
      }
    }
    lappend cells $inst
  }

  set offset 0
  set half [expr { ([llength $cells] + 1) / 2 }]
  for { set i 0 } { $i < [llength $cells] } { incr i } {
    set inst [lindex $cells $i]
    if { $i == $half } { set offset 0 }
    set row [expr { $i < $half ? 0 : 1 }]
    $inst setLocation [expr { int($x) + $offset }] [expr { int($y) + $row * $row_height }]
    $inst setPlacementStatus PLACED
    set offset [expr { $offset + [[$inst getMaster] getWidth] }]
    if { ![is_register $inst] } {
      $inst setDoNotTouch 1
    }
  }
  puts [format "spare cluster %s at %.2f %.2f um, %d cells" $prefix [expr { $x / $dbu }] [expr { $y / $dbu }] [llength $cells]]
}

global_connect
puts "spare cells: [llength $clusters] clusters"
