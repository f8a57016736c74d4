# Release 1.2 ECO on the released final database of either level and grade

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source [file dirname [info script]]/eco_rounding_edit.tcl

set block [ord::get_db_block]
set level [$block getName]
set out $::env(ECO_OUT)

define_process_corner -ext_model_index 0 X
proc extracted_slack { spef } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

extracted_slack $out/before.spef

# The router follows every net that changes from here on
global_route -start_incremental

# Start cells: none is moved, resized or removed, and their pins and nets are kept for the
# count of touched nets
proc net_members { block } {
  set members {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } { continue }
    dict set members [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
  }
  return $members
}

set start_insts {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } { continue }
  dict set start_insts [$inst getName] 1
}
set nets_before [net_members $block]

# Logic edit
set flags [eco_rounding_edit $level 1]

# Free sites: each row's cells other than fillers and decaps, as intervals of x. Macros split
# the top's rows, so a place in y can hold several rows.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc row_cells { block } {
  global rows
  set cells {}
  foreach inst [$block getInsts] {
    if { ![$inst isPlaced] } { continue }
    set box [$inst getBBox]
    for { set y [$box yMin] } { $y < [$box yMax] } { incr y $::row_height } {
      if { [dict exists $rows $y] } {
        dict lappend cells $y [list [$box xMin] [$box xMax] $inst]
      }
    }
  }
  return $cells
}

proc is_spacer { inst } {
  return [expr { [[$inst getMaster] getType] eq "CORE_SPACER" }]
}

# Nearest place for a cell of the given width at or beside the target, over fillers and decaps
# only, within twenty rows
proc find_site { cells target_x target_y width } {
  global rows site_width row_height
  set best ""
  set best_cost ""
  foreach y [dict keys $rows] {
    set dy [expr { abs($y - $target_y) }]
    if { $dy > 20 * $row_height } { continue }
    set blocked [lsort -integer -index 0 [lmap cell [expr { [dict exists $cells $y] ? [dict get $cells $y] : {} }] {
      if { [is_spacer [lindex $cell 2]] } { continue }
      lrange $cell 0 1 }]]
    foreach segment [dict get $rows $y] {
      lassign $segment row_x0 row_x1 orient
      set free_x0 $row_x0
      foreach span [concat $blocked [list [list $row_x1 $row_x1]]] {
        lassign $span x0 x1
        set x0 [expr { min(max($x0, $row_x0), $row_x1) }]
        set x1 [expr { min(max($x1, $row_x0), $row_x1) }]
        if { $x0 - $free_x0 >= $width } {
          set x [expr { $target_x - $width / 2 }]
          set x [expr { max($free_x0, min($x, $x0 - $width)) }]
          set x [expr { $row_x0 + (($x - $row_x0) / $site_width) * $site_width }]
          if { $x < $free_x0 } { incr x $site_width }
          if { $x + $width <= $x0 } {
            set cost [expr { abs($x + $width / 2 - $target_x) + $dy }]
            if { $best_cost eq "" || $cost < $best_cost } {
              set best [list $x $y $orient]
              set best_cost $cost
            }
          }
        }
        set free_x0 [expr { max($free_x0, $x1) }]
      }
    }
  }
  return $best
}

# Place a new cell: the fillers and decaps under it go, and it joins the row's cells
proc place_cell { block inst x y orient } {
  global cells
  set width [[$inst getMaster] getWidth]
  set kept {}
  foreach cell [expr { [dict exists $cells $y] ? [dict get $cells $y] : {} }] {
    lassign $cell x0 x1 other
    if { $x0 < $x + $width && $x1 > $x && [is_spacer $other] } {
      lappend ::removed_spacers [[$other getMaster] getName]
      odb::dbInst_destroy $other
    } else {
      lappend kept $cell
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend kept [list $x [expr { $x + $width }] $inst]
  dict set cells $y $kept
}

# Target of a new cell: beside the start registers that its output reaches through new cells, so
# that each patch sits at the register it feeds and only its inputs travel
proc target_of { inst } {
  global start_insts
  set xs {}
  set ys {}
  set seen [list $inst]
  set front [list $inst]
  while { [llength $front] } {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } { continue }
        foreach load [[$iterm getNet] getITerms] {
          set other [$load getInst]
          if { ![$load isInputSignal] || [lsearch -exact $seen $other] >= 0 } { continue }
          lappend seen $other
          if { [dict exists $start_insts [$other getName]] } {
            lassign [$other getLocation] x y
            lappend xs $x
            lappend ys $y
          } else {
            lappend next $other
          }
        }
      }
    }
    set front $next
  }
  if { ![llength $xs] } {
    utl::error FLW 912 "ECO: [$inst getName] reaches no register of the start."
  }
  return [list [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }] \
            [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]]
}

# A new cell goes beside the start cells that the edit names for it, or else beside the
# registers that it feeds
proc place_new_cells { block insts } {
  global cells
  foreach inst $insts {
    set near [dict get $::eco_near $inst]
    if { [llength $near] } {
      set xs [lmap cell $near { lindex [$cell getLocation] 0 }]
      set ys [lmap cell $near { lindex [$cell getLocation] 1 }]
      set target [list [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }] \
                     [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]]
    } else {
      set target [target_of $inst]
    }
    set site [find_site $cells {*}$target [[$inst getMaster] getWidth]]
    if { $site eq "" } {
      utl::error FLW 911 "ECO: no free site near $target for [$inst getName]."
    }
    place_cell $block $inst {*}$site
  }
}

set removed_spacers {}
set cells [row_cells $block]
place_new_cells $block $eco_new_insts

# Each flag flop joins the chain of the nearest scan flop on its clock net, just ahead of it
foreach flag $flags {
  lassign [$flag getLocation] flag_x flag_y
  set nearest ""
  set nearest_distance ""
  foreach iterm [[[$flag findITerm CLK] getNet] getITerms] {
    set inst [$iterm getInst]
    if { $inst eq $flag || ![string match SDF* [[$inst getMaster] getName]] } { continue }
    lassign [$inst getLocation] x y
    set distance [expr { abs($x - $flag_x) + abs($y - $flag_y) }]
    if { $nearest_distance eq "" || $distance < $nearest_distance } {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  set chain_in [[$nearest findITerm SI] getNet]
  [$nearest findITerm SI] disconnect
  [$flag findITerm SI] connect $chain_in
  [$nearest findITerm SI] connect [[$flag findITerm QN] getNet]
  puts "ECO: [$flag getName] ahead of [$nearest getName] in its chain"
}
global_connect

# Route the nets whose pins changed since the last routing; the router keeps every other wire
proc route_changed { block before drc } {
  set changed {}
  dict for { name members } [net_members $block] {
    if { [dict exists $before $name] && [dict get $before $name] eq $members } { continue }
    set net [$block findNet $name]
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    lappend changed $name
  }
  global_route -end_incremental
  detailed_route -output_drc $drc -verbose 1
  return $changed
}

set touched [route_changed $block $nets_before $out/edit_drc.rpt]
extracted_slack $out/edited.spef

# Released repair on extracted parasitics: design rules, then setup and hold. The start cells
# stay as they are, and so do the nets that the edit left alone, because the top's repair would
# otherwise buffer nets over the partitions that the release had accepted.
set nets_edited [net_members $block]
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $start_insts [$inst getName]] } {
    $inst setDoNotTouch 1
  }
  if { ([dict exists $start_insts [$inst getName]] || [is_spacer $inst]) && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
set held_nets {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [lsearch -exact $touched [$net getName]] >= 0 } { continue }
  $net setDoNotTouch 1
  lappend held_nets $net
}
repair_design_helper
repair_timing_helper

# Cells that the repair added, and new cells that it resized, go to free sites at or beside
# their place
set repair_insts {}
set moving {}
foreach inst [$block getInsts] {
  if { [dict exists $start_insts [$inst getName]] || [is_spacer $inst] } { continue }
  lappend moving $inst
  if { [lsearch -exact $eco_new_insts $inst] < 0 } { lappend repair_insts $inst }
}
set cells [row_cells $block]
foreach inst $moving {
  set cells [dict map { y members } $cells { lmap cell $members { if { [lindex $cell 2] eq $inst } { continue }; set cell } }]
  lassign [$inst getLocation] x y
  set site [find_site $cells [expr { $x + [[$inst getMaster] getWidth] / 2 }] $y [[$inst getMaster] getWidth]]
  if { $site eq "" } {
    utl::error FLW 913 "ECO: no free site for [$inst getName]."
  }
  place_cell $block $inst {*}$site
}
foreach name $locked {
  set inst [$block findInst $name]
  if { $inst ne "NULL" } { $inst setPlacementStatus PLACED }
}
set repaired [route_changed $block $nets_edited $out/repair_drc.rpt]
puts "ECO: [llength $eco_new_insts] cells from the edit and [llength $repair_insts] from the repair"
puts "ECO: [llength $removed_spacers] fillers and decaps removed"
puts "ECO: [llength [lsort -unique [concat $touched $repaired]]] nets routed again"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
extracted_slack $out/after.spef
write_db $out/$level.odb
write_sdc $out/$level.sdc
