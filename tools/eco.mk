# Tool commands behind the release 1.2 ECO stages of eco.mk. Each runs with BUILD set to the
# grade's ECO folder; $(2) is the grade's released build folder.

# The released logic edit on the released synthesized netlist
define run_eco_netlist
	LEVEL=$(1) NETLIST=$(2)/$(1)/synth/$(1).v OUT=$(BUILD)/$(1)/synth/$(1).v LEFS="$(ECO_LEFS)" \
		$(PNR_RUN) flow/scripts/eco_rounding_netlist.tcl > $(BUILD)/$(1)/synth/edit.log 2>&1
endef

# The edit on the released final database, in a copy of the level's released flow folder, so
# that the flow's finishing steps find what they read
define run_eco_layout
	rm -rf $(BUILD)/$(1)/orfs
	cp -r $(2)/$(1)/orfs $(BUILD)/$(1)/orfs
	cp $(2)/$(1)/flow.sdc $(BUILD)/$(1)/flow.sdc
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_rounding.tcl RUN_LOG_NAME_STEM=eco_rounding \
		ECO_START=$(CURDIR)/$(2)/$(1)/final/$(1).odb ECO_SDC=$(CURDIR)/$(2)/$(1)/final/$(1).sdc \
		ECO_OUT=$(CURDIR)/$(BUILD)/$(1)/eco > $(BUILD)/$(1)/eco/flow.log 2>&1
	IN_ODB=$(BUILD)/$(1)/eco/$(1).odb OUT_DEF=$(BUILD)/$(1)/eco/$(1).def \
		$(PNR_RUN) flow/scripts/write_def.tcl > $(BUILD)/$(1)/eco/write_def.log 2>&1
endef

# The views are written with the hooks of tools/view_hooks.tcl
view_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD)/$(1)/orfs \
	LEVEL_BUILD=$(CURDIR)/$(BUILD)/$(1) \
	OPENROAD_EXE=$(PNR) NUM_CORES=$(THREADS) PLATFORM_TCL=$(CURDIR)/tools/view_hooks.tcl

# The patched RTL $(3) of level $(1) synthesized with the released script and settings, into
# $(BUILD)/$(1)/resynth; $(2) is the grade's released build folder, whose flow SDC it reads
define run_eco_resynth
	TOP=$(1) RTL="$(3)" SDC=$(2)/$(1)/flow.sdc VTS="$(call vts,$(1))" \
	BLACKBOXES="$(BLACKBOXES_$(1))" THREADS=$(THREADS) OUT=$(BUILD)/$(1)/resynth \
	$(SYNTH) --run-record $(BUILD)/$(1)/resynth/run.json tools/synth.tcl \
		> $(BUILD)/$(1)/resynth/synth.log 2>&1
endef
