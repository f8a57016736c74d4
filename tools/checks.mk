# Tool commands behind the project's own checks in checks.mk

SIM := poppy
SIM_RUN = timeout $(CHECK_TIMEOUT) $(SIM) sim --threads $(CHECK_THREADS)
CHECK_PNR_RUN = timeout $(CHECK_TIMEOUT) $(PNR) -exit -no_init -threads $(CHECK_THREADS)

# Design of the four-state reset simulation as simulator arguments: RTL files $(1); a top netlist $(1)
# with the partition netlist $(2) in its four places; or RTL files $(1) with the partition netlist $(2)
reset_x_rtl = $(1) -y model/cells +libext+.sv
reset_x_netlists = $(1) $(2) $(SRAM_MODELS) $(CELL_MODELS) model/cells/ICGx1_ASAP7_75t_R.sv
reset_x_rtl_partition_netlist = $(filter-out %/stc_channel.sv,$(1)) $(2) $(CELL_MODELS) model/cells/ICGx1_ASAP7_75t_R.sv

# Four-state reset simulation of design $(1), log $(2), with the bench's options named in $(3)
define run_reset_x
	$(SIM_RUN) $(1) tests/reset_x_tb.sv --top reset_x_tb $(addprefix +,$(3)) > $(2) 2>&1
endef

# Partition netlist of RTL files $(1) into folder $(2), from the constraints in $(2)/flow.sdc, as the
# flow synthesizes it
define run_reset_x_synthesis
	TOP=stc_channel RTL="$(1)" SDC=$(2)/flow.sdc VTS="$(call vts,stc_channel)" BLACKBOXES= THREADS=$(CHECK_THREADS) \
		OUT=$(2) timeout $(CHECK_TIMEOUT) $(SYNTH) tools/synth.tcl > $(2)/synth.log 2>&1
endef

# Netlist of database $(1), written to $(2)
define run_netlist
	IN_ODB=$(1) OUT_NETLIST=$(2) $(CHECK_PNR_RUN) scripts/write_netlist.tcl > $(2:.v=.log) 2>&1
endef

# Scan chains of level $(1) from database $(2) into folder $(3), with fault script $(4) if given.
# The top's trace reads the partition's chains from the partition's trace in $(3)/stc_channel.
define run_scan_trace
	LEVEL=$(1) ODB=$(2) OUT=$(3) $(if $(4),FAULT=$(4)) $(if $(filter hayle_stc,$(1)),PARTITION=$(3)/stc_channel/chains.tcl) \
		$(CHECK_PNR_RUN) scripts/scan_chains.tcl > $(3)/trace.log 2>&1
endef

# Scan shift simulation of the netlist in folder $(2), level $(1). The top's runs with the
# partition's netlist from $(2)/stc_channel in all four copies.
define run_scan_shift
	$(if $(filter hayle_stc,$(1)),sort -u $(2)/physical_cells.v $(2)/stc_channel/physical_cells.v > $(2)/all_physical_cells.v &&) \
	$(SIM_RUN) $(if $(filter hayle_stc,$(1)),-DTOP_LEVEL) -I $(2) \
		$(2)/netlist.v $(CELL_MODELS) model/cells/ICGx1_ASAP7_75t_R.sv \
		$(if $(filter hayle_stc,$(1)),$(2)/stc_channel/netlist.v $(2)/all_physical_cells.v $(SRAM_MODELS),$(2)/physical_cells.v) \
		tests/scan_shift_tb.sv --top scan_shift_tb > $(2)/shift.log 2>&1
endef

# Clock figures of level $(1): a database $(2), or flat netlists $(3); log $(4), parasitics $(5) as
# INSTANCE=FILE, constraints $(6), and $(7) set to 1 for a layout after the clock tree
define run_clock_figures
	LEVEL=$(1) $(if $(2),ODB=$(2),LEFS="$(CHECK_LEFS)" NETLISTS="$(3)") SPEFS="$(5)" SDCS="$(6)" ROUTED=$(7) \
		$(CHECK_PNR_RUN) scripts/clock_figures.tcl > $(4) 2>&1
endef

# Flat timing of mode $(1) at corner $(2), from netlists $(3) and parasitics $(4); log $(5)
define run_flat_timing
	env -u STC_TEST_PINS_FREE FAULT_TCL=$(6) MODE=$(1) CORNER=$(2) LEFS="$(CHECK_LEFS)" NETLISTS="$(3)" SPEFS="$(4)" REPORT=$(5:.log=.rpt) \
		$(CHECK_PNR_RUN) scripts/flat_timing.tcl > $(5) 2>&1
endef

# Acceptance run of the testbench on a clean copy and on each planted fault
run_acceptance_faults = scripts/test_acceptance.sh timeout $(CHECK_TIMEOUT) $(SIM) sim --threads $(CHECK_THREADS)
