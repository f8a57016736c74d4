# Top outline: the four partitions in a row with their channels, the north strip above them.
# The strip runs one channel width past the last partition, so that every SRAM group has the
# same span and the last capture buffer can stand flush with the east edge.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition [[ord::get_db] findMaster stc_channel]
set width [expr { double([$partition getWidth]) / $dbu }]
set height [expr { double([$partition getHeight]) / $dbu }]

# Partition halo and strip both on whole rows
set row 0.27
set strip [expr { $::env(STRIP_ROWS) * $row }]
set die_width [expr { 4 * ($width + $::env(CHANNEL_WIDTH)) }]
set die_height [expr { $::env(SOUTH_GAP) + $height + $::env(MACRO_HALO) + $strip }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) $::env(DIE_AREA)
puts [format "Outline: %.3f x %.3f um (%.2f:1), partitions %.3f x %.3f um, strip %.2f um" \
  $die_width $die_height [expr { $die_width / $die_height }] $width $height $strip]
