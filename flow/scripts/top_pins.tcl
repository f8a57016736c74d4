# Top pins: lanes right below the partitions' lane pins, outputs above the combiner that drives
# them, and the rest on the strip's part of the west edge

source [file dirname [info script]]/pin_util.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Centre of the partition pin nearest a top port in its logic: forward from an input, back from an
# output through its register and the gates before it. Clock pins and wide nets such as resets
# reach every partition and are not followed.
proc partition_pin_x { port } {
  set frontier [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set seen {}
  for { set depth 0 } { $depth < 8 && [llength $frontier] } { incr depth } {
    set next {}
    foreach net $frontier {
      if { [dict exists $seen $net] } { continue }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { [[$inst getMaster] getType] eq "BLOCK" } { return [pin_centre_x $iterm] }
        set driving [$iterm isOutputSignal]
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if { $other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL" } { continue }
          if { [[$other getMTerm] getName] eq "CLK" || [llength [$other_net getITerms]] > 32 } { continue }
          if { $driving ? [$other isInputSignal] : [$other isOutputSignal] } { lappend next [$other getNet] }
        }
      }
    }
    set frontier $next
  }
  utl::error FLW 804 "No partition pin found near $port."
}

proc pin_centre_x { iterm } {
  lassign [$iterm getAvgXY] found x y
  return [expr { double($x) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc place_over { ports edge layer } {
  foreach port $ports {
    set x [partition_pin_x $port]
    place_pin_row [list $port] $edge $layer [expr { $x - 0.1 }] [expr { $x + 0.1 }]
  }
}

# Lanes and their clocks on M5, straight below the partition pins
place_over [concat [bus_bits lane_d 0 287] [bus_bits lclk 0 15]] south M5

# Outputs on M5, above the partition pin that feeds each output register
place_over [concat [bus_bits out_valid 0 7] [bus_bits out_tag 0 15] [bus_bits out_data 0 63]] north M5

# West edge, strip part only: the core clock in the middle, the other clock, resets and servo
# below it, APB and test above it
set strip_bottom [expr { double([$die yMax]) / $dbu - $::env(STRIP_ROWS) * 0.27 }]
set strip_top [expr { double([$die yMax]) / $dbu }]
set middle [expr { ($strip_bottom + $strip_top) / 2 }]
place_pin_row cclk west M4 [expr { $middle - 0.2 }] [expr { $middle + 0.2 }]
set lower [concat pclk crst_n prst_n lrst_n frame_ref servo_valid servo_ready \
  [bus_bits servo_offset 0 11] [bus_bits servo_tilt 0 9] \
  apb_sel apb_enable apb_write [bus_bits apb_addr 0 15] [bus_bits apb_strb 0 3] [bus_bits apb_prot 0 2]]
set upper [concat [bus_bits apb_wdata 0 31] [bus_bits apb_rdata 0 31] apb_ready apb_slverr \
  test_mode scan_en [bus_bits scan_in 0 39] [bus_bits scan_out 0 39]]
place_pin_row [lreverse $lower] west M4 [expr { $strip_bottom + 1.0 }] [expr { $middle - 0.5 }]
place_pin_row $upper west M4 [expr { $middle + 0.5 }] [expr { $strip_top - 1.0 }]
