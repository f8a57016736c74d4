# Partition outline, frozen with the RTL

# The outline was sized from the first synthesis at 58% utilization and frozen at RTL freeze, so
# that every speed grade fits the same place in the top. The cell area is still counted, each flop
# at the area of the scan twin that replaces it after the floorplan, to report the utilization.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge size vt] } {
    set master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  }
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

lassign $::env(CHANNEL_OUTLINE) width height
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) $::env(DIE_AREA)
puts [format "Outline: %.3f x %.3f um, frozen; %.1f um2 of cells fill %.1f%% of it" \
  $width $height $cell_area [expr { 100 * $cell_area / ($width * $height) }]]
