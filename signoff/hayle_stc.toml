# Top level: four stc_channel partitions under the SRAM strip

include = "signoff/hayle_stc.limits.toml"
design = "designs/hayle_stc.json"

[files]
synth = "build/hayle_stc/synth/hayle_stc.v"
def = "build/hayle_stc/final/hayle_stc.def"
gds = "build/hayle_stc/final/hayle_stc.gds"

[[mode]]
name = "func"
sdc = ["constraints/hayle_stc_func.sdc", "constraints/hayle_stc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hayle_stc_shift.sdc", "constraints/hayle_stc.sdc"]

# Budgets of ports that the locked limits leave out
[[timing.port]]
name = ["frame_ref"]
input_ns = [0.0, 0.490]

[[timing.port]]
name = ["servo_ready"]
output_ns = [0.0, 0.490]

# Test ports take a fifth of their clock's period, 2 ns in shift
[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
input_pct = [0.0, 20.0]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 20.0]

# Shift mode keeps the functional budgets, with the lane window against the mean clock arrival
[[timing.port]]
name = ["lane_d*"]
modes = ["shift"]
input_ns = [0.400, 1.386]
both_edges = true

[[timing.port]]
name = ["out_valid*", "out_tag*", "out_data*"]
modes = ["shift"]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["servo_valid", "servo_offset*", "servo_tilt*"]
modes = ["shift"]
input_ns = [0.0, 0.490]

[[timing.port]]
name = ["apb_sel", "apb_enable", "apb_write", "apb_addr*", "apb_wdata*", "apb_strb*", "apb_prot*"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["apb_rdata*", "apb_ready", "apb_slverr"]
modes = ["shift"]
output_ns = [0.0, 5.0]

# APB inputs that the slave never needs
[[allow]]
what = "unread_input"
names = ["apb_enable", "apb_addr[0]", "apb_addr[1]", "apb_prot"]
reason = "every transfer is decoded from apb_sel in its setup phase, and APB always follows it with the access phase, so apb_enable carries nothing new; registers are word-aligned and the protection type is ignored (Interface of Hayle-STC, APB)"

# Macros
[[macro]]
name = "fakeram7_128x64"
model = ["model/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/macros/fakeram7_256x32.sv"]

[[macro]]
name = "stc_channel"
lef = "build/stc_channel/views/stc_channel.lef"
gds = "build/stc_channel/views/stc_channel.gds"
lib = { slow = "build/stc_channel/views/stc_channel_slow.lib", typical = "build/stc_channel/views/stc_channel_typical.lib", fast = "build/stc_channel/views/stc_channel_fast.lib" }

# Crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["*u_apb_if*req_toggle*"]
reason = "APB request toggle, into its three-flop synchronizer in cclk"
stages = 3

[[crossing]]
scheme = "synchroniser"
from = ["*u_core_regs*ack_toggle*", "*u_core_regs*core_up*"]
reason = "acknowledge toggle and core_ready, each into its two-flop synchronizer in pclk"

[[crossing]]
scheme = "qualified"
from = ["*u_apb_if*req_addr*", "*u_apb_if*req_write*", "*u_apb_if*req_wdata*"]
reason = "request address, direction and data, held in pclk and taken once the synchronized toggle starts the command"

[[crossing]]
scheme = "qualified"
from = ["*u_core_regs*core_rdata*"]
reason = "read data, held in cclk and taken by pclk when the synchronized acknowledge matches the request"

[[crossing]]
scheme = "reset"
from = ["crst_n", "prst_n"]
modes = ["func"]
reason = "core and APB resets from the pins, each released through reset synchronizers in cclk and pclk"

[[crossing]]
scheme = "reset"
from = ["u_apb_handshake_reset.stage2"]
modes = ["func"]
reason = "the pclk side's handshake reset holds the cclk side's handshake reset synchronizer until the request toggle is cleared, and the synchronizer's two cclk stages take its release (Hayle-STC specification, Short core reset)"

[[crossing]]
scheme = "other"
from = ["lrst_n"]
to = ["u_chan*.lrst_n"]
modes = ["func"]
reason = "raw lane reset, taken straight to the channel partitions, whose own sign-off checks that it reaches only the reset synchronizers of each lane's lclk and of cclk"

[[crossing]]
scheme = "other"
from = ["crst_n", "prst_n"]
modes = ["shift"]
reason = "in shift test_mode takes both resets straight from the pins to every register, under the tester's control"

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops and stitches the chains after the floorplan"

# The SRAM wrappers' assertions on their clock gates
[[fault]]
patch = "tests/cases/sram_gate_faults/gate_closed_on_access.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/sram_gate_faults/gate_open_when_idle.patch"
fails = "bench"
