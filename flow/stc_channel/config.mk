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
export PLACE_UTILIZATION = 0.58
export OUTLINE_ASPECT = 0.5745
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/channel_outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/channel_pins.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/channel_pdn.tcl
export PIN_LAYER = M5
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
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = cclk:4 lclk[0]:1 lclk[1]:1 lclk[2]:1 lclk[3]:1
export SCAN_FIRST_CHAIN = 0
