# Macros of the top, then the scan flops

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr { double([$die yMax]) / $dbu }]
set halo $::env(MACRO_HALO)
set edge_rows $::env(GROUP_EDGE_ROWS)

proc size_of { inst } {
  set master [$inst getMaster]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  return [list [expr { double([$master getWidth]) / $dbu }] [expr { double([$master getHeight]) / $dbu }]]
}

# Snapped down to a grid that holds both the site and the M5 track pitch
proc on_grid { x } { return [expr { 0.432 * floor($x / 0.432 + 1e-6) }] }

# Partitions: a row along the south edge, west to east in the order of their lanes
set partitions [lsort -dictionary [lmap inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "stc_channel" } { $inst getName } else { continue }
}]]
lassign [size_of [$block findInst [lindex $partitions 0]]] width height
set pitch [expr { $width + $::env(CHANNEL_WIDTH) }]
set index 0
foreach name $partitions {
  place_macro -macro_name $name -location [list [expr { $index * $pitch }] $::env(SOUTH_GAP)] \
    -orientation R0 -exact
  incr index
}

# SRAM groups, one per partition pitch, flush with the north edge. The two weight banks are
# stacked in FN with their pins facing east and the capture buffer stands in N with its pins facing
# west, so that both face the slice logic between them. The banks leave GROUP_EDGE_ROWS of rows
# west of them, wide enough for taps, for the output registers of the partition's first combiner.
# The buffer ends one halo short of the next group, so the slice gets the rest of the pitch.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match fakeram7_* $master] } { continue }
  if { ![regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> slice] } {
    utl::error FLW 803 "[$inst getName] belongs to no slice."
  }
  lappend srams($slice,$master) $inst
}
for { set slice 0 } { $slice < [llength $partitions] } { incr slice } {
  set x0 [expr { $slice * $pitch }]
  # The lower bank stands BANK_GAP below the upper one, because the upper bank's first pins sit
  # so close to its bottom edge that a wire into them would touch the lower bank's obstruction.
  # The gap is a whole number of M4 tracks, so that the lower bank's pins stay on them.
  set y [expr { $die_top + $::env(BANK_GAP) }]
  foreach bank [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } \
      $srams($slice,fakeram7_128x64)] {
    lassign [size_of $bank] bank_width bank_height
    set y [expr { $y - $bank_height - $::env(BANK_GAP) }]
    place_macro -macro_name [$bank getName] -location [list [on_grid [expr { $x0 + $edge_rows + $halo }]] $y] \
      -orientation MY -exact
  }
  set buffer [lindex $srams($slice,fakeram7_256x32) 0]
  lassign [size_of $buffer] buffer_width buffer_height
  place_macro -macro_name [$buffer getName] \
    -location [list [on_grid [expr { $x0 + $pitch - $halo - $buffer_width }]] \
      [expr { $die_top - $buffer_height }]] -orientation R0 -exact
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } { $inst setPlacementStatus FIRM }
}

source [file dirname [info script]]/scan_swap.tcl
