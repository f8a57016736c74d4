# Channel partition, one hardened block placed four times by the top, 1.25 GHz grade, release 1.2 ECO

include = "signoff/stc_channel_1250.limits.toml"
design = "designs/stc_channel_1250_eco.json"

[files]
synth = "build/1250/eco/stc_channel/synth/stc_channel.v"
def = "build/1250/eco/stc_channel/final/stc_channel.def"
gds = "build/1250/eco/stc_channel/final/stc_channel.gds"

[[mode]]
name = "func"
sdc = ["constraints/stc_channel_1250_func.sdc", "constraints/stc_channel.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stc_channel_1250_shift.sdc", "constraints/stc_channel.sdc"]

# Port budgets of the partition, derived in its SDC
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["lane_d*"]
modes = ["func"]
input_ns = [0.400, 1.200]
both_edges = true
against = "pin"

[[timing.port]]
name = ["lane_d*"]
modes = ["shift"]
input_ns = [0.400, 1.200]
both_edges = true

[[timing.port]]
name = ["frame_slot*", "lane_offset*", "wl_*", "w_switch", "cap_track*", "cap_en"]
input_ns = [0.0, 0.480]

[[timing.port]]
name = ["out_valid*", "out_tag*", "out_data*", "cap_valid", "cap_data*", "lane_phase*", "lane_aligned*", "lane_err*"]
output_ns = [0.0, 0.480]

# Test ports take a fifth of their clock's period, 2 ns in shift
[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
input_pct = [0.0, 20.0]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 20.0]

# The partition holds no SRAM, but the top's bench that tests it does
[[macro]]
name = "fakeram7_128x64"
model = ["model/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/macros/fakeram7_256x32.sv"]

# Crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["*u_rx*write_gray*"]
reason = "each lane's Gray write pointer, into its three-flop synchronizer in cclk"
stages = 3

[[crossing]]
scheme = "qualified"
from = ["*u_rx*g_entry*word*"]
reason = "FIFO entries, read through a pointer that is set from the synchronized write pointer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset from the top, asserted asynchronously and released through the partition's reset stage"

[[crossing]]
scheme = "reset"
from = ["lrst_n"]
modes = ["func"]
reason = "raw lane reset, synchronized in each lane's lclk and again in cclk"

[[crossing]]
scheme = "other"
from = ["rst_n", "lrst_n"]
modes = ["shift"]
reason = "in shift test_mode takes both resets straight from the pins to every register, under the tester's control"

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops and stitches the chains after the floorplan"

# Release 1.2 ECO on the released final layout of the grade. Ports, pins and outline stay, and no
# start cell moves. Fillers and decaps are physical cells that the check does not compare.
[frozen]
start = "build/1250/stc_channel/final/stc_channel.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the partition's abstract, pin order and frame are handed off with release 1.1 and stay; only the combiners' round stage and their scan chains change"

# ECO size, derived in the specification (Release 1.2 ECO)
[[goal]]
figure = "cells_added"
max = 56

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 130

# Directed rounding and saturation case of release 1.2, on the partition alone
[[extra_bench]]
top = "round_saturate_tb"
files = ["tests/cases/round_saturate/round_saturate_tb.sv"]
inc = ["tests/cases/round_saturate"]
plusargs = ["+seed=1"]
timescale = "1ns/1ps"
