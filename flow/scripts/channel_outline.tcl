# Partition outline from the synthesized cell area

# Each flop is counted at the area of the scan twin that replaces it after the floorplan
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

# Width on a multiple of the site and M5 track pitches, height on a whole number of row pairs,
# so that the outline lands on the top's tracks and rows wherever it is placed
set core_area [expr { $cell_area / $::env(PLACE_UTILIZATION) }]
set row_pair 0.54
set width_step 0.432
set height [expr { $row_pair * round(sqrt($core_area * $::env(OUTLINE_ASPECT)) / $row_pair) }]
set width [expr { $width_step * ceil($core_area / $height / $width_step) }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) $::env(DIE_AREA)
puts [format "Outline: %.1f um2 of cells at %.0f%% gives %.3f x %.3f um" \
  $cell_area [expr { 100 * $::env(PLACE_UTILIZATION) }] $width $height]
