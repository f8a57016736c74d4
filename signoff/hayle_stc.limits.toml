# Hayle-STC top level: the specification's limits

kind = "block"
kit = "asap7"
# Ceiling: twice the planned size of about 13,500 cells
cells = 27000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Static IR drop assumes 3 mW per SRAM. Clock gating takes the Liberty power of an idle macro far
# below that, so sign-off adds the 3 mW to every SRAM instance on top of its Liberty power
corner = "SS"
macro_mw.fakeram7_128x64 = 3.0
macro_mw.fakeram7_256x32 = 3.0

[[timing.clock]]
name = ["cclk"]
modes = ["func"]
period_ns = 0.892857
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["lclk_*"]
modes = ["func"]
period_ns = 3.571428
uncertainty_ns = [0.010, 0.100]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = ["cclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["lclk_*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.100]

[[timing.clock]]
name = ["pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Center-aligned DDR lanes: valid 400 ps before and after every lclk edge
[[timing.port]]
name = ["lane_d*"]
modes = ["func"]
input_ns = [0.400, 1.386]
both_edges = true
against = "pin"

[[timing.port]]
name = ["out_valid*", "out_tag*", "out_data*"]
modes = ["func"]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["servo_valid", "servo_offset*", "servo_tilt*"]
modes = ["func"]
input_ns = [0.0, 0.490]

[[timing.port]]
name = ["apb_sel", "apb_enable", "apb_write", "apb_addr*", "apb_wdata*", "apb_strb*", "apb_prot*"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["apb_rdata*", "apb_ready", "apb_slverr"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[goal]]
figure = "bench_track_samples_per_cycle"
min = 8.0

# Lane pin to output pin, at most 23 cycles: the worst over every bench run, so that a run with the worst
# lane placement and drift that the specification allows is judged, not the workload's placement alone
[[goal]]
figure = "bench_max_lane_latency_cycles"
max = 23

[[goal]]
figure = "bench_servo_latency_cycles"
max = 24

# One latency on every track and a common weight switch, across resets and lane phases
[[goal]]
figure = "bench_acceptance_latency_spread"
max = 0

[[goal]]
figure = "bench_acceptance_switch_spread"
max = 0

[[goal]]
figure = "bench_acceptance_switches"
min = 1

# Outline frozen with the RTL: 355.968 x 95.04 um
[[goal]]
figure = "die_area_um2"
min = 33831.0
max = 33831.4

# Block power on the workload at SS, without the IR allowance of the 12 SRAMs (36.0 mW)
[[goal]]
figure = "block_power_mw"
value = "power_mw - 36.0"
max = 36.0
