# hayle_stc constraints of both modes, read after the mode file (ps, fF)

# Core clock
create_clock -name cclk -period $cclk_period [get_ports cclk]
set_clock_uncertainty -setup 27 [get_clocks cclk]
set_clock_uncertainty -hold 10 [get_clocks cclk]

# Lane clocks
# Their duty cycle matters only inside the partitions, whose constraints cover it.
for {set lane 0} {$lane < 16} {incr lane} {
  create_clock -name lclk_$lane -period $lclk_period [get_ports "lclk\[$lane\]"]
  set_clock_uncertainty -setup 100 [get_clocks lclk_$lane]
  set_clock_uncertainty -hold 10 [get_clocks lclk_$lane]
}

# APB clock
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have only a typical view, so their delays take 10% each way
set srams [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.90 $srams
set_timing_derate -cell_delay -late 1.10 $srams

source /opt/signoff/sdc.tcl

# Lane inputs
# Each bit is valid from 400 ps before to 400 ps after every lclk edge. Against one edge the next
# value settles by half a period less 400 ps (lane_settle, 1386 ps at 3571 ps and 1200 ps at
# 3200 ps), and the present one holds for 400 ps. The functional mode times this window at the
# lclk pin. In shift the tester drives the lanes like its other pins, so there the same window
# counts from the mean clock arrival.
for {set lane 0} {$lane < 16} {incr lane} {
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

# Outputs to the detectors
set core [at_mean_arrival cclk]
set outputs [get_ports {out_valid* out_tag* out_data*}]
set_output_delay {*}$core -max 360 $outputs
set_output_delay {*}$core -min 0 $outputs

# Servo and frame reference
set servo_inputs [get_ports {servo_valid servo_offset* servo_tilt* frame_ref}]
set_input_delay {*}$core -max 490 $servo_inputs
set_input_delay {*}$core -min 0 $servo_inputs
set_output_delay {*}$core -max 490 [get_ports servo_ready]
set_output_delay {*}$core -min 0 [get_ports servo_ready]

# APB
set fabric [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata* apb_strb* apb_prot*}]
set_input_delay {*}$fabric -max 5000 $apb_inputs
set_input_delay {*}$fabric -min 0 $apb_inputs
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr}]
set_output_delay {*}$fabric -max 5000 $apb_outputs
set_output_delay {*}$fabric -min 0 $apb_outputs

# Test ports, a fifth of the period of their clock (2 ns in shift)
# Chains 8p to 8p+3 run on cclk in partition p and 8p+4 to 8p+7 on its lane clocks, chains 32
# to 38 on the top's cclk and chain 39 on pclk. The flow closes the chains at the functional
# periods too, so the ports keep a budget there.
for {set chain 0} {$chain < 40} {incr chain} {
  if {$chain >= 39} {
    set chain_clock pclk
    set chain_period $pclk_period
  } elseif {$chain >= 32 || $chain % 8 < 4} {
    set chain_clock cclk
    set chain_period $cclk_period
  } else {
    set chain_clock lclk_[expr {4 * ($chain / 8) + $chain % 8 - 4}]
    set chain_period $lclk_period
  }
  set tester [at_mean_arrival $chain_clock]
  set_input_delay {*}$tester -max [expr {0.2 * $chain_period}] [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$tester -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$tester -max [expr {0.2 * $chain_period}] [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$tester -min 0 [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max [expr {0.2 * $cclk_period}] [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]

# In the flow scan_en is free, and it also reaches the pclk chain. It gets a budget against pclk,
# and the launches from one of these unrelated clocks into the other's flops are cut, because the
# pin is static in functional use and in shift every clock is the tester's one 10 ns clock.
if {[info exists ::env(STC_TEST_PINS_FREE)]} {
  set_input_delay {*}$fabric -max [expr {0.2 * $pclk_period}] -add_delay [get_ports scan_en]
  set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
  set_false_path -from [get_clocks cclk] -through [get_ports scan_en] -to [get_clocks pclk]
  set_false_path -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks {cclk lclk_*}]
}

# Resets
# crst_n, prst_n and lrst_n assert asynchronously and are released through reset synchronizers.
# We bound each to one cclk cycle, the fastest clock that any of them reaches. crst_n and prst_n
# both feed the cclk and pclk copies of the request handshake reset, so a reset of either domain
# clears both ends within a cycle, and lrst_n reaches all four partitions within a cycle.
set resets [get_ports {crst_n prst_n lrst_n}]
set_max_delay -ignore_clock_latency $cclk_period -from $resets
set_false_path -hold -from $resets

# The same assertion also holds servo_ready and apb_ready low at once, through a gate after their
# registers. Each output must fall within a period of the clock that the port belongs to, less its
# output delay. These two bounds keep the clock latency, because the output delay counts from the
# clock arrival at the port's reference register and has no meaning without it.
set_max_delay $cclk_period -from $resets -to [get_ports servo_ready]
set_max_delay $pclk_period -from $resets -to [get_ports apb_ready]

# pclk handshake reset into the cclk handshake reset synchronizer
# The cclk side of the request handshake is held in reset until the pclk side's synchronizer has
# released, so that it never sees a request toggle that the reset dropped. That synchronizer takes
# the release into cclk as it takes the reset pins, so the path gets their bound of one cclk
# cycle, which keeps the cclk side's release within three cclk edges of the pclk side's. The
# release comes from an unrelated clock and is resynchronized, so its removal check against cclk
# says nothing.
set handshake_release [get_cells *u_apb_handshake_reset*stage2*]
set core_handshake_resets [get_pins *u_core_handshake_reset*stage*/RESETN]
set_max_delay -ignore_clock_latency $cclk_period -from $handshake_release -to $core_handshake_resets
set_false_path -hold -from $handshake_release -to $core_handshake_resets

# APB request into cclk
# The request toggle must reach its first synchronizer stage within one cclk cycle, so that the
# command starts within four cclk cycles of the pclk edge that launched it.
set request [get_cells *u_apb_if*req_toggle*]
set request_sync [get_pins *u_request_sync*stage1*/D]
set_max_delay -ignore_clock_latency $cclk_period -from $request -to $request_sync
set_false_path -hold -from $request -to $request_sync

# The address, data and direction are loaded with the toggle or before it and held until the
# acknowledge. cclk takes them no earlier than two cclk edges after the toggle reaches its
# synchronizer, so one cycle for them leaves the other for the skew between the two trees.
set held_request [get_cells {*u_apb_if*req_addr* *u_apb_if*req_write* *u_apb_if*req_wdata*}]
set command [get_pins {*u_core_regs*command_addr*/D *u_core_regs*command_write*/D *u_core_regs*sram_wdata*/D}]
set_max_delay -ignore_clock_latency $cclk_period -from $held_request -to $command
set_false_path -hold -from $held_request -to $command

# Acknowledge and core_ready into pclk
# Each must reach its first synchronizer stage within one pclk period, so that the change is
# caught on the first or second pclk edge after it leaves and an access keeps its length of
# about ten pclk cycles.
set core_signals [get_cells {*u_core_regs*ack_toggle* *u_core_regs*core_up*}]
set core_sync [get_pins {*u_ack_sync*stage1*/D *u_apb_if*core_ready*/D}]
set_max_delay -ignore_clock_latency $pclk_period -from $core_signals -to $core_sync
set_false_path -hold -from $core_signals -to $core_sync

# The read data is loaded on the edge that flips the acknowledge and held until the next command.
# pclk takes it no earlier than two pclk edges after the toggle reaches its synchronizer, so one
# period for it leaves the other for skew.
set held_answer [get_cells *u_core_regs*core_rdata*]
set answer [get_pins *u_apb_if*read_data*/D]
set_max_delay -ignore_clock_latency $pclk_period -from $held_answer -to $answer
set_false_path -hold -from $held_answer -to $answer
