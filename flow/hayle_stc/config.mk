# Top level: four channel partitions along the south edge under a strip of SRAMs and common control

export DESIGN_NAME = hayle_stc
export DESIGN_NICKNAME = hayle_stc
export PLATFORM = asap7
FLOW_SCRIPTS = $(dir $(DESIGN_CONFIG))../scripts
PARTITION_VIEWS = $(LEVEL_BUILD)/../stc_channel/views

# Synthesis (the netlist comes from build/hayle_stc/synth)
export VERILOG_FILES = $(sort $(wildcard $(dir $(DESIGN_CONFIG))../../rtl/*.sv))
export SDC_FILE = $(LEVEL_BUILD)/flow.sdc
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(PARTITION_VIEWS)/stc_channel.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PARTITION_VIEWS)/stc_channel_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PARTITION_VIEWS)/stc_channel_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PARTITION_VIEWS)/stc_channel_typical.lib
export ADDITIONAL_GDS = $(PARTITION_VIEWS)/stc_channel.gds
export GDS_ALLOW_EMPTY = fakeram.*

# The platform sets its own list after this file, so ours must override it.
# DFFHQx4 and DFFLQx4 have no scan twin, and scan cells and clock gates are placed by our own scripts.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG*

# Floorplan
export CHANNEL_WIDTH = 11.664
export SOUTH_GAP = 1.08
export STRIP_ROWS = 176
export MACRO_HALO = 2.16
export BANK_GAP = 0.48
export GROUP_EDGE_ROWS = 16
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/top_pins.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M6
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export SCAN_STITCH_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = cclk:7 pclk:1
export SCAN_FIRST_CHAIN = 32

# Spare cells, twelve clusters of one mix. Two sit beside the handshake reset synchronizers at the
# west edge, so that the request crossing's reset can be mended twice in metal; the others beside
# the request crossing, the APB interface, the servo input and each slice's reload control, and
# then at the register groups left farthest from any cluster.
export SPARE_CELLS_TCL = $(FLOW_SCRIPTS)/spare_cells.tcl
export SPARE_MIX = INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R \
  NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R \
  DFFHQNx1_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_R
export SPARE_TIE_LOW = TIELOx1_ASAP7_75t_R
export SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_R
export SPARE_CLUSTERS = 12
export SPARE_ANCHORS = handshake=u_core_handshake_reset.*,u_apb_handshake_reset.* \
  apb_reset=u_apb_reset.* \
  crossing=u_apb_if.req_toggle*,u_core_regs.u_request_sync.*,u_apb_if.u_ack_sync.* \
  apb=u_apb_if.* \
  servo=u_servo_in.* \
  reload0=g_slice\[0\].u_slice.*valid*,g_slice\[0\].u_slice.*track* \
  reload1=g_slice\[1\].u_slice.*valid*,g_slice\[1\].u_slice.*track* \
  reload2=g_slice\[2\].u_slice.*valid*,g_slice\[2\].u_slice.*track* \
  reload3=g_slice\[3\].u_slice.*valid*,g_slice\[3\].u_slice.*track*
# Every port keeps its buffer through the repairs (flow/scripts/port_buffers.tcl)
export KEEP_PORT_BUFFERS = 1

# Clock tree
# The core clock trunk is built by hand from the west pin to one tap per slice, and the tree
# builder grows the leaves from the taps. Clock nets that reach no register (the trunk and the
# upper levels of the leaves) are routed on M6 and M7 from MIN_CLK_ROUTING_LAYER up.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_clock_trunk.tcl
export TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export TAP_BUFFER = BUFx16f_ASAP7_75t_L
# Each SRAM clock gate drives its macro's 25 fF clock pin through this buffer
export SRAM_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
export TRUNK_HOP = 60
# The leaves are grown from BUFx8 and BUFx12f. With BUFx4 in the list the tree builder put it on
# the second and third levels below taps 0 and 1, which brought those slices' registers about 60 ps
# after those of taps 2 and 3 and set the block's register skew at 1.25 GHz (run 019).
export CTS_ARGS = -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -max_skew 30 -sink_clustering_size 16 -repair_clock_nets
# A clock gate whose nearest tree level leaves its sinks more than GATE_TAP_TOLERANCE ps after its
# register is tapped a level earlier, with up to GATE_DELAY_BUFFERS of these in front of it
export GATE_DELAY_BUFFER = BUFx2_ASAP7_75t_L
export GATE_DELAY_BUFFERS = 3
export GATE_TAP_TOLERANCE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export LEVEL_SDC = $(LEVEL_BUILD)/flow.sdc
export HOLD_SLACK_MARGIN = 10
# Repair aims 40 ps past the setup target, because the interpolators' paths into product_held
# lose slack between the repair after the tree and the routed layout
export SETUP_SLACK_MARGIN = 40
# On the routed database hold repair may take setup slack down to 10 ps, because a servo input's
# hold at FF needed more delay than the 40 ps setup margin let it take (run 017, 1.25 GHz)
export ECO_SETUP_SLACK_MARGIN = 10
# The routed-database repair reads the port budgets again from the routed tree, as sign-off counts
# them. At 1.25 GHz the servo inputs' setup at SS and hold at FF both bind (run 018); at 1.12 GHz
# the budgets picked after the tree left frame_ref and a servo input 4.5 ps short of hold at FF
# in the flow's report and 0.8 ps over it at sign-off (run 020).
export ECO_BUDGETS_ROUTED = 1

# In the routed-database repair, port registers of cclk more than 3.5% of the period before the
# mean get up to two clock buffers (flow/scripts/port_register_skew.tcl). At 1.25 GHz a scan
# chain's head behind an interpolator's clock gate sat 42 ps early, over sign-off's 5% (run 023).
export PORT_REGISTER_SKEW = 3.5
export PORT_CLOCK_BUFFER = BUFx2_ASAP7_75t_L
export PORT_CLOCK_BUFFERS = 2

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_final_rc.tcl
