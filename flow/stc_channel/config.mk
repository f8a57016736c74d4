# Channel partition, one hardened copy placed four times by the top

export DESIGN_NAME = stc_channel
export DESIGN_NICKNAME = stc_channel
export PLATFORM = asap7
FLOW_SCRIPTS = $(dir $(DESIGN_CONFIG))../scripts

# Synthesis (the netlist comes from build/stc_channel/synth)
export VERILOG_FILES = $(sort $(wildcard $(dir $(DESIGN_CONFIG))../../rtl/*.sv))
export SDC_FILE = $(LEVEL_BUILD)/flow.sdc
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# The platform sets its own list after this file, so ours must override it.
# DFFHQx4 and DFFLQx4 have no scan twin, and scan cells and clock gates are placed by our own scripts.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG*

# Floorplan
# Outline frozen at RTL freeze (77.328 x 44.28 um, 58% of the first synthesis); width on the site
# and M5 track pitches, height on whole row pairs, so that it lands on the top's tracks and rows
export CHANNEL_OUTLINE = 77.328 44.28
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/channel_outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/channel_pins.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/channel_pdn.tcl
export PIN_LAYER = M5
# The abstract closes M5 around every pin, so the top reaches a pin only by a via from M6. A pin of
# the least length (84 nm) holds such a via on one edge of the partition and not on the other,
# because the height is no multiple of the M6 track pitch (64 nm). A pin of 240 nm always does.
export PIN_LENGTH = 0.24
export GROUP_EDGE_ROWS = 16
export STRAP_PITCH = 5.4
export STRAP_OFFSET = 1.2
export STRAP_WIDTH = 0.12
export STRAP_SPACING = 0.072
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# Placement
export PLACE_DENSITY = 0.66
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export SCAN_STITCH_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = cclk:4 lclk[0]:1 lclk[1]:1 lclk[2]:1 lclk[3]:1
export SCAN_FIRST_CHAIN = 0

# Spare cells, clusters of one mix beside each lane's alignment and each combiner's control, and
# then wherever a register group has no cluster within SPARE_REACH um
export SPARE_CELLS_TCL = $(FLOW_SCRIPTS)/spare_cells.tcl
export SPARE_MIX = INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R \
  NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R \
  DFFHQNx1_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_R
export SPARE_TIE_LOW = TIELOx1_ASAP7_75t_R
export SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_R
export SPARE_CLUSTERS = 6
export SPARE_REACH = 15
# Placement aims 1 um inside the plan's reach, because legalization, the tree and repair move the
# registers after the clusters stand (FIFO entries of lane 0 ended 15.0 to 15.7 um away at 1.25 GHz)
export SPARE_PLACE_REACH = 14
export SPARE_ANCHORS = lane0=g_lane\[0\].u_align.* lane1=g_lane\[1\].u_align.* \
  lane2=g_lane\[2\].u_align.* lane3=g_lane\[3\].u_align.* \
  combiner0=g_combiner\[0\].u_combiner.*valid*,g_combiner\[0\].u_combiner.*tag* \
  combiner1=g_combiner\[1\].u_combiner.*valid*,g_combiner\[1\].u_combiner.*tag*

# Clock tree
# One tree per clock from its own pin: cclk from the north edge, each lclk from the south edge to
# its lane's capture flops and FIFO entries. The skew bound keeps the tree builder from spending
# skew on data paths, which the lane capture window and the top's 100 ps budget cannot afford.
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -max_skew 30 -sink_clustering_size 16 -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export LEVEL_SDC = $(LEVEL_BUILD)/flow.sdc

# Flat timing at the top reads hold inside a partition a few ps worse than the partition alone
export HOLD_SLACK_MARGIN = 15
# Repair after the tree aims 50 ps past the setup target. It reaches that by threshold voltage
# on the combiners' product paths, without area, and keeps margin for flat timing at the top.
export SETUP_SLACK_MARGIN = 50

# Views, one session per corner
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)
