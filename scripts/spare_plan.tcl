# Spare cell plan of a placed level, for the placed and floorplan checks

# A cluster is every cell named spare_NN_..., its ties are the cells of the tie masters. Register
# groups are found as the spare cell script finds them: every flop of one module instance, or of
# one base name at the top level. Flops are told by their master's name, because a design read
# from DEF has no Liberty to say which masters are sequential.
proc spare_is_flop { inst } {
  return [regexp {^S?DFF|^SDF} [[$inst getMaster] getName]]
}

proc spare_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}

proc spare_mean { points } {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr { $sum_x + [lindex $point 0] }]
    set sum_y [expr { $sum_y + [lindex $point 1] }]
  }
  return [list [expr { $sum_x / [llength $points] }] [expr { $sum_y / [llength $points] }]]
}

proc spare_group { inst } {
  set name [string map {\\ ""} [$inst getName]]
  if { [string first "." $name] >= 0 } {
    return [string range $name 0 [expr { [string last "." $name] - 1 }]]
  }
  regsub {[\[$].*} $name "" base
  return $base
}

proc spare_list { items } {
  set shown [lrange $items 0 4]
  if { [llength $items] > 5 } { lappend shown ... }
  return [join $shown ", "]
}

# Drivers of a net: output pins of cells, and input ports
proc spare_drivers { net } {
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { lappend drivers [[$iterm getInst] getName] }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] in {INPUT INOUT} } { lappend drivers "port [$bterm getName]" }
  }
  return $drivers
}

# Settings are SPARE_MIX, SPARE_TIE_LOW, SPARE_TIE_HIGH and SPARE_CLUSTERS, with SPARE_REACH (um)
# where the level has a reach rule and SPARE_USED (instance patterns) where an ECO has taken spares.
# Dont_touch is judged only where the design was read from a database.
proc check_spare_plan { block settings dont_touch_known } {
  foreach name {SPARE_MIX SPARE_TIE_LOW SPARE_TIE_HIGH SPARE_CLUSTERS} {
    if { ![dict exists $settings $name] || [dict get $settings $name] eq "" } {
      fail "setting $name is missing, so the spare plan cannot be checked"
      return
    }
  }
  set mix [lsort [dict get $settings SPARE_MIX]]
  set tie_low [dict get $settings SPARE_TIE_LOW]
  set tie_high [dict get $settings SPARE_TIE_HIGH]
  set reach [expr { [dict exists $settings SPARE_REACH] ? [dict get $settings SPARE_REACH] : "" }]
  set used_patterns [expr { [dict exists $settings SPARE_USED] ? [dict get $settings SPARE_USED] : "" }]
  set dbu [$block getDbUnitsPerMicron]

  # Clusters by name
  set clusters [dict create]
  set strays {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![string match spare_* $name] } { continue }
    if { [regexp {^(spare_\d+)_} $name -> cluster] } {
      dict lappend clusters $cluster $inst
    } else {
      lappend strays $name
    }
  }
  if { [llength $strays] > 0 } {
    fail "[llength $strays] spare cells outside a cluster: [spare_list $strays]"
  }

  # Mix and ties of each cluster
  set spares {}
  set ties [dict create]
  set area 0.0
  set incomplete {}
  dict for { cluster members } $clusters {
    set masters {}
    set low {}
    set high {}
    foreach inst $members {
      set master [$inst getMaster]
      set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
      switch -- [$master getName] \
        $tie_low { lappend low $inst } \
        $tie_high { lappend high $inst } \
        default {
          lappend masters [$master getName]
          lappend spares $inst
        }
    }
    dict set ties $cluster [list $low $high]
    set masters [lsort $masters]
    if { $masters ne $mix || [llength $low] != 1 || [llength $high] != 1 } {
      set missing {}
      set extra $masters
      foreach master $mix {
        set index [lsearch -exact $extra $master]
        if { $index < 0 } {
          lappend missing $master
        } else {
          set extra [lreplace $extra $index $index]
        }
      }
      set faults {}
      if { $missing ne "" } { lappend faults "lacks $missing" }
      if { $extra ne "" } { lappend faults "has $extra too" }
      if { [llength $low] != 1 } { lappend faults "has [llength $low] low ties" }
      if { [llength $high] != 1 } { lappend faults "has [llength $high] high ties" }
      lappend incomplete "$cluster [join $faults { and }]"
    }
  }
  set tie_count 0
  dict for { cluster pair } $ties {
    incr tie_count [llength [concat {*}$pair]]
  }
  set cluster_count [dict size $clusters]
  set wanted [dict get $settings SPARE_CLUSTERS]
  set totals [format "%d clusters, %d spare cells and %d ties, %.1f um2" $cluster_count [llength $spares] $tie_count $area]
  if { [llength $incomplete] > 0 } {
    fail "[llength $incomplete] spare clusters differ from the mix: [spare_list $incomplete]"
  }
  if { $cluster_count < $wanted } {
    fail "$totals, where SPARE_CLUSTERS asks for $wanted clusters"
  } elseif { [llength $incomplete] == 0 } {
    pass "spare plan: $totals, each cluster with the mix of [llength $mix] cells and both ties (at least $wanted clusters)"
  }
  if { $cluster_count == 0 } {
    return
  }

  # Spares that an ECO has taken
  set used [dict create]
  foreach pattern $used_patterns {
    set matched 0
    foreach inst $spares {
      if { [string match $pattern [$inst getName]] } {
        dict set used [$inst getName] 1
        set matched 1
      }
    }
    if { !$matched } { fail "used spare $pattern matches no spare cell" }
  }

  # Every input of a free spare on its own cluster's tie: set and reset high, all else low
  set loose_inputs {}
  set driven_outputs {}
  set idle_used {}
  foreach inst $spares {
    set name [$inst getName]
    regexp {^(spare_\d+)_} $name -> cluster
    lassign [dict get $ties $cluster] low high
    set has_load 0
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if { [$iterm isOutputSignal] } {
        if { $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
          set has_load 1
          if { ![dict exists $used $name] } { lappend driven_outputs "$name/$pin ([$net getName])" }
        }
        continue
      }
      if { ![$iterm isInputSignal] || [dict exists $used $name] } { continue }
      set tie [expr { $pin in {SETN RESETN} ? $high : $low }]
      if { $net eq "NULL" } {
        lappend loose_inputs "$name/$pin open"
        continue
      }
      set drivers [spare_drivers $net]
      if { [llength $tie] != 1 || $drivers ne [list [[lindex $tie 0] getName]] } {
        set source [expr { [llength $drivers] == 0 ? "nothing" : [join $drivers " and "] }]
        lappend loose_inputs "$name/$pin on [$net getName] driven by $source"
      }
    }
    if { [dict exists $used $name] && !$has_load } { lappend idle_used $name }
  }
  set free [expr { [llength $spares] - [dict size $used] }]
  if { [llength $loose_inputs] > 0 } {
    fail "[llength $loose_inputs] spare inputs not on their cluster's tie: [spare_list $loose_inputs]"
  } else {
    pass "every input of the $free free spares is on its cluster's tie (set and reset high, the rest low)"
  }
  if { [llength $driven_outputs] > 0 } {
    fail "[llength $driven_outputs] outputs of free spares drive a net: [spare_list $driven_outputs]"
  } else {
    pass "outputs of the $free free spares are open, so none is in a scan chain or used"
  }
  if { [llength $idle_used] > 0 } {
    fail "[llength $idle_used] spares listed as used drive nothing: [spare_list $idle_used]"
  } elseif { [dict size $used] > 0 } {
    pass "[dict size $used] spares listed as used: [dict keys $used]"
  }

  # Flops free for the tree builder, the rest kept from repair
  if { $dont_touch_known } {
    set touchy_flops {}
    set loose_cells {}
    dict for { cluster members } $clusters {
      foreach inst $members {
        if { [spare_is_flop $inst] } {
          if { [$inst isDoNotTouch] } { lappend touchy_flops [$inst getName] }
        } elseif { ![$inst isDoNotTouch] } {
          lappend loose_cells [$inst getName]
        }
      }
    }
    if { [llength $touchy_flops] > 0 } {
      fail "[llength $touchy_flops] spare flops are dont_touch: [spare_list $touchy_flops]"
    } else {
      pass "no spare flop is dont_touch"
    }
    if { [llength $loose_cells] > 0 } {
      fail "[llength $loose_cells] combinational spares or ties are not dont_touch: [spare_list $loose_cells]"
    } else {
      pass "every combinational spare and tie is dont_touch"
    }
  } else {
    puts "note spare dont_touch not judged, because DEF does not carry it"
  }

  # Reach: a cluster's mean place within SPARE_REACH of every register group's mean place
  if { $reach eq "" } {
    puts "note no SPARE_REACH at this level, so the reach of the clusters is not judged"
    return
  }
  set cluster_places {}
  dict for { cluster members } $clusters {
    lappend cluster_places [spare_mean [lmap inst $members { spare_center $inst }]]
  }
  set groups [dict create]
  foreach inst [$block getInsts] {
    if { [string match spare_* [$inst getName]] || ![spare_is_flop $inst] } { continue }
    dict lappend groups [spare_group $inst] [spare_center $inst]
  }
  set far {}
  set farthest ""
  set farthest_distance -1.0
  dict for { group points } $groups {
    lassign [spare_mean $points] x y
    set distance ""
    foreach place $cluster_places {
      set d [expr { hypot($x - [lindex $place 0], $y - [lindex $place 1]) / $dbu }]
      if { $distance eq "" || $d < $distance } { set distance $d }
    }
    if { $distance eq "" } { set distance 1e9 }
    if { $distance > $farthest_distance } {
      set farthest $group
      set farthest_distance $distance
    }
    if { $distance > $reach } { lappend far [format "%s %.1f um" $group $distance] }
  }
  if { [dict size $groups] == 0 } {
    fail "no register group found for the spare reach rule"
  } elseif { [llength $far] > 0 } {
    fail "[llength $far] register groups farther than $reach um from every spare cluster: [spare_list $far]"
  } else {
    pass [format "each of %d register groups within %s um of a spare cluster (farthest %s at %.1f um)" \
      [dict size $groups] $reach $farthest $farthest_distance]
  }
}
