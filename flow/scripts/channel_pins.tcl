# Partition pins: lanes on the south edge, everything that faces the top on the north edge

source [file dirname [info script]]/pin_util.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr { double([[$block getDieArea] xMax]) / $dbu }]
set layer $::env(PIN_LAYER)
set lane_pitch 0.384
set edge_rows $::env(GROUP_EDGE_ROWS)

# Lanes: a quarter of the edge each, west to east, with the lane clock in the middle of its 18 bits
# so that the capture flops sit between the clock and the data pins
for { set lane 0 } { $lane < 4 } { incr lane } {
  set low [expr { 18 * $lane }]
  set pins [concat [bus_bits lane_d $low [expr { $low + 8 }]] [list "lclk\[$lane\]"] \
    [bus_bits lane_d [expr { $low + 9 }] [expr { $low + 17 }]]]
  set centre [expr { $width * ($lane + 0.5) / 4 }]
  set half [expr { [llength $pins] * $lane_pitch / 2 }]
  place_pin_row $pins south $layer [expr { $centre - $half }] [expr { $centre + $half }]
}

# Combiner outputs at both ends of the north edge, under the top's output registers and pins
proc combiner_pins { combiner } {
  return [concat [list "out_valid\[$combiner\]"] \
    [bus_bits out_tag [expr { 2 * $combiner }] [expr { 2 * $combiner + 1 }]] \
    [bus_bits out_data [expr { 8 * $combiner }] [expr { 8 * $combiner + 7 }]]]
}
place_pin_row [combiner_pins 0] north $layer 1.0 [expr { $edge_rows - 2.0 }]
place_pin_row [combiner_pins 1] north $layer [expr { $width - $edge_rows + 2.0 }] [expr { $width - 1.0 }]

# The core clock in the middle of the north edge, where the top's trunk drops to it
set middle [expr { $width / 2 }]
place_pin_row cclk north $layer [expr { $middle - 0.5 }] [expr { $middle + 0.5 }]

# Status, control and scan west of the clock, weight reload and capture east of it,
# facing the weight banks and the capture buffer of the top's slice above
set west_pins [concat rst_n lrst_n [bus_bits frame_slot 0 1] \
  [bus_bits lane_offset 0 11] [bus_bits lane_offset_valid 0 3] \
  [bus_bits lane_phase 0 15] [bus_bits lane_aligned 0 3] [bus_bits lane_err 0 3] \
  test_mode scan_en [bus_bits scan_in 0 7] [bus_bits scan_out 0 7]]
set east_pins [concat w_switch wl_valid [bus_bits wl_track 0 2] [bus_bits wl_data 0 62] \
  cap_en [bus_bits cap_track 0 2] cap_valid [bus_bits cap_data 0 25]]
place_pin_row $west_pins north $layer $edge_rows [expr { $middle - 1.0 }]
place_pin_row $east_pins north $layer [expr { $middle + 1.0 }] [expr { $width - $edge_rows }]
