# stc_channel constraints of both modes, read after the mode file (ps, fF)

# Core clock
create_clock -name cclk -period $cclk_period [get_ports cclk]
set_clock_uncertainty -setup 27 [get_clocks cclk]
set_clock_uncertainty -hold 10 [get_clocks cclk]

# Lane clocks
for {set lane 0} {$lane < 4} {incr lane} {
  create_clock -name lclk_$lane -period $lclk_period [get_ports "lclk\[$lane\]"]
  set_clock_uncertainty -setup 100 [get_clocks lclk_$lane]
  set_clock_uncertainty -hold 10 [get_clocks lclk_$lane]
}

# Lane clock duty cycle
# The lane clocks run at 45 to 55% duty, and the waveform above is 50%. The pin window moves with
# each edge, so the duty cycle does not change the lane inputs' timing. The one half-cycle path in
# a lane runs from the falling capture flops to the FIFO entries on the next rising edge, and at
# 55% it has 0.45 * 3571 = 1607 ps instead of 1786. We add the difference, 5% of the period, to
# the setup uncertainty of the entries. Their rising half has a full period and keeps ample slack.
# The narrowest pulse, 1607 ps, is far above any cell's minimum width.
set entry_clocks [get_pins *u_rx*g_entry*word*/CLK]
set_clock_uncertainty -setup [expr {100 + 0.05 * $lclk_period}] $entry_clocks
set_clock_uncertainty -hold 10 $entry_clocks

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl

# Ports from and to the top
# A transfer between a top register and a partition register has one cclk cycle, less 27 ps of
# uncertainty and up to 100 ps of skew between the two levels' trees: 766 ps at 892.9 ps and 673 ps
# at 800 ps. Every partition port is registered beside its pin, which takes under 150 ps at SS
# with a buffer and the setup time. The mode file gives the top its share as port_budget (550 ps,
# or 480 ps at 800 ps), and the partition keeps the rest (216 or 193 ps), enough for frame_slot
# to cross the 385 um strip from the west end to u_chan3.
set core [at_mean_arrival cclk]
set from_top [get_ports {frame_slot* lane_offset* wl_* w_switch cap_track* cap_en}]
set_input_delay {*}$core -max $port_budget $from_top
set_input_delay {*}$core -min 0 $from_top
set to_top [get_ports {out_valid* out_tag* out_data* cap_valid cap_data* lane_phase* lane_aligned* lane_err*}]
set_output_delay {*}$core -max $port_budget $to_top
set_output_delay {*}$core -min 0 $to_top

# Lane inputs
# Each bit is valid from 400 ps before to 400 ps after every lclk edge. Against one edge the next
# value settles by half a period less 400 ps (lane_settle, 1386 ps at 3571 ps and 1200 ps at
# 3200 ps), and the present one holds for 400 ps. The functional mode times this window at the
# lclk pin. In shift the tester drives the lanes like its other pins, so there the same window
# counts from the mean clock arrival. The top adds no more than a few microns of wire from its
# pins, so the window is the top's.
for {set lane 0} {$lane < 4} {incr lane} {
  set bits {}
  for {set bit [expr {18 * $lane}]} {$bit < 18 * $lane + 18} {incr bit} {
    lappend bits "lane_d\[$bit\]"
  }
  set lane_pins [get_ports $bits]
  if {$lane_window_at_pin} {
    set lane_clock [list -clock lclk_$lane]
  } else {
    set lane_clock [at_mean_arrival lclk_$lane]
  }
  set_input_delay {*}$lane_clock -max $lane_settle $lane_pins
  set_input_delay {*}$lane_clock -min 400 $lane_pins
  set_input_delay {*}$lane_clock -clock_fall -add_delay -max $lane_settle $lane_pins
  set_input_delay {*}$lane_clock -clock_fall -add_delay -min 400 $lane_pins
}

# Test ports, a fifth of the period of their clock (2 ns in shift)
# Chains 0 to 3 run on cclk and 4 to 7 on the lane clocks. The flow closes the chains at the
# functional periods too, so the ports keep a budget there.
for {set chain 0} {$chain < 8} {incr chain} {
  set chain_clock [expr {$chain < 4 ? "cclk" : "lclk_[expr {$chain - 4}]"}]
  set chain_period [expr {$chain < 4 ? $cclk_period : $lclk_period}]
  set tester [at_mean_arrival $chain_clock]
  set_input_delay {*}$tester -max [expr {0.2 * $chain_period}] [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$tester -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$tester -max [expr {0.2 * $chain_period}] [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$tester -min 0 [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max [expr {0.2 * $cclk_period}] [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]

# Resets
# rst_n and lrst_n assert asynchronously and are released through reset synchronizers. We bound
# both to one cclk cycle. rst_n comes from the top's synchronizer, so all four partitions then
# leave reset on the same edge. lrst_n reaches each lane's lclk copy and the partition's one
# cclk copy, shared by the four lanes' alignment logic, within a cycle of each other, and the cclk
# side drops a lane's alignment in the frame in which its write pointer stops.
set resets [get_ports {rst_n lrst_n}]
set_max_delay -ignore_clock_latency $cclk_period -from $resets
set_false_path -hold -from $resets

# Lane write pointers into cclk
# Each Gray step must reach the first stages of both synchronizers, the rising-edge one and the
# falling-edge one that tells the half of the cycle, within a quarter of a cclk cycle. The two
# arrivals then differ by less than that, so the half-cycle measurement errs by less than a
# quarter cycle, and the transition cycle stays within the cycle after the lclk edge.
set pointers [get_cells *u_rx*write_gray*]
set pointer_sync [get_pins {*u_pointer_sync*stage1*/D *u_pointer_fall_sync*stage1*/D}]
set_max_delay -ignore_clock_latency [expr {0.25 * $cclk_period}] -from $pointers -to $pointer_sync
set_false_path -hold -from $pointers -to $pointer_sync

# FIFO entries into the lane read register
# The read register takes an entry two or more cclk cycles after its write, even at offset 1 with
# one slot of late drift. One cycle for the entry leaves the other for the skew between the lane
# and core trees.
set entries [get_cells *u_rx*g_entry*word*]
set read_register [get_pins *u_align*read_word*/D]
set_max_delay -ignore_clock_latency $cclk_period -from $entries -to $read_register
set_false_path -hold -from $entries -to $read_register
