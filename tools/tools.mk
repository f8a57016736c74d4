# Tool commands behind the stage targets of the top Makefile

SYNTH := gatesyn
PNR := /usr/local/bin/laypnr
PNR_RUN = $(PNR) -exit -no_init -threads $(THREADS)

# Flow scripts of OpenROAD-flow-scripts, driven by the router. Its goals run one after another
# (-j1), because a parallel top-level make would start a step before the one it reads.
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD)/$(1)/orfs \
	LEVEL_BUILD=$(CURDIR)/$(BUILD)/$(1) \
	OPENROAD_EXE=$(PNR) NUM_CORES=$(THREADS) PLATFORM_TCL=$(CURDIR)/tools/flow_hooks.tcl

results = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base

vts = $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/$(1)/config.mk)

# Synthesis at the slow corner
define run_synth
	TOP=$(1) RTL="$(RTL_$(1))" SDC=$(BUILD)/$(1)/flow.sdc VTS="$(call vts,$(1))" \
	BLACKBOXES="$(BLACKBOXES_$(1))" \
	THREADS=$(THREADS) OUT=$(BUILD)/$(1)/synth \
	$(SYNTH) --run-record $(BUILD)/$(1)/synth/run.json tools/synth.tcl \
		> $(BUILD)/$(1)/synth/synth.log 2>&1
endef

# Database and DEF of a finished step
define save_stage
	cp $(call results,$(1))/$(3).odb $(BUILD)/$(1)/$(2)/$(1).odb
	cp $(call results,$(1))/$(4).sdc $(BUILD)/$(1)/$(2)/$(1).sdc
	IN_ODB=$(BUILD)/$(1)/$(2)/$(1).odb OUT_DEF=$(BUILD)/$(1)/$(2)/$(1).def \
		$(PNR_RUN) flow/scripts/write_def.tcl > $(BUILD)/$(1)/$(2)/write_def.log 2>&1
endef

# Timing of a saved step: SS and FF with the flow SDC, and SS in the functional mode as the
# sign-off reads it, with scan_en and test_mode held at 0. The third argument names the parasitics
# (placement, global_routing or extracted); stages behind the tree also get the clock figures.
report = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_stage.tcl \
	RUN_LOG_NAME_STEM=report_$(2)_$(3) REPORT_ODB=$(CURDIR)/$(BUILD)/$(1)/$(2)/$(1).odb \
	REPORT_SDC=$(CURDIR)/$(BUILD)/$(1)/flow.sdc REPORT_PARASITICS=$(5) \
	REPORT_TREE=$(if $(filter floorplan place,$(2)),0,1) CORNERS=$(4) > $(BUILD)/$(1)/$(2)/timing_$(3).rpt 2>&1

define run_report
	$(call report,$(1),$(2),slow,slow,$(3))
	$(call report,$(1),$(2),fast,fast,$(3))
	env -u STC_TEST_PINS_FREE $(call report,$(1),$(2),slow_func,slow,$(3))
endef

define run_floorplan
	mkdir -p $(call results,$(1))
	cp $(BUILD)/$(1)/synth/$(1).v $(call results,$(1))/1_2_yosys.v
	cp $(BUILD)/$(1)/flow.sdc $(call results,$(1))/1_2_yosys.sdc
	$(call orfs,$(1)) do-1_synth do-floorplan > $(BUILD)/$(1)/floorplan/flow.log 2>&1
	$(call save_stage,$(1),floorplan,2_floorplan,2_floorplan)
endef

define run_place
	$(call orfs,$(1)) do-place > $(BUILD)/$(1)/place/flow.log 2>&1
	$(call save_stage,$(1),place,3_place,3_place)
	$(call run_report,$(1),place,placement)
endef

# Clock trees, then timing repair against the tree in the hook after it
define run_cts
	$(call orfs,$(1)) do-cts > $(BUILD)/$(1)/cts/flow.log 2>&1
	$(call save_stage,$(1),cts,4_cts,4_cts)
	$(call run_report,$(1),cts,placement)
endef

# Global route with repair on its parasitics; an overflow stops the stage
define run_grt
	$(call orfs,$(1)) do-grt > $(BUILD)/$(1)/grt/flow.log 2>&1
	$(call save_stage,$(1),grt,5_1_grt,5_1_grt)
	$(call run_report,$(1),grt,global_routing)
endef

define run_route
	$(call orfs,$(1)) do-5_2_route > $(BUILD)/$(1)/route/flow.log 2>&1
	cp $(call results,$(1))/5_1_grt.sdc $(call results,$(1))/5_2_route.sdc
	$(call save_stage,$(1),route,5_2_route,5_2_route)
	cp $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base/5_route_drc.rpt $(BUILD)/$(1)/route/
	$(call run_report,$(1),route,extracted)
endef

# Repair on extracted parasitics and incremental routing, on the routed database
define run_eco
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco \
		ECO_ODB=$(CURDIR)/$(BUILD)/$(1)/route/$(1).odb ECO_SDC=$(CURDIR)/$(BUILD)/$(1)/route/$(1).sdc \
		ECO_OUT=$(CURDIR)/$(BUILD)/$(1)/eco > $(BUILD)/$(1)/eco/flow.log 2>&1
	IN_ODB=$(BUILD)/$(1)/eco/$(1).odb OUT_DEF=$(BUILD)/$(1)/eco/$(1).def \
		$(PNR_RUN) flow/scripts/write_def.tcl > $(BUILD)/$(1)/eco/write_def.log 2>&1
	$(call run_report,$(1),eco,extracted)
endef

# Density fill, final report and the GDS merged by KLayout, from the database after the ECO
define run_final
	cp $(BUILD)/$(1)/eco/$(1).odb $(call results,$(1))/5_3_fillcell.odb
	$(call orfs,$(1)) do-5_route do-5_route.sdc do-finish do-gds > $(BUILD)/$(1)/final/flow.log 2>&1
	$(call save_stage,$(1),final,6_final,6_final)
	cp $(call results,$(1))/6_final.gds $(BUILD)/$(1)/final/$(1).gds
	cp $(call results,$(1))/6_final.v $(call results,$(1))/6_final.spef $(BUILD)/$(1)/final/
	$(call run_report,$(1),final,extracted)
endef

# The views are written with the hooks of tools/view_hooks.tcl
view_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD)/$(1)/orfs \
	LEVEL_BUILD=$(CURDIR)/$(BUILD)/$(1) \
	OPENROAD_EXE=$(PNR) NUM_CORES=$(THREADS) PLATFORM_TCL=$(CURDIR)/tools/view_hooks.tcl

# Views of a routed level: LEF, a Liberty view per corner each written in a session of its
# own, and the GDS. The views are timed in the functional mode, from its constraints without the
# driving cells, which name the slow library and would add the clock port's driver to every arc.
# The routed netlist and its parasitics go beside them.
define run_views
	cp $(call results,$(1))/6_final.odb $(call results,$(1))/6_9_views.odb
	cp $(call results,$(1))/6_final.spef $(call results,$(1))/6_9_views.spef
	env -u STC_TEST_PINS_FREE $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/mode_sdc.tcl \
		RUN_LOG_NAME_STEM=views_sdc MODE_ODB=$(CURDIR)/$(call results,$(1))/6_final.odb \
		MODE_SDC=$(CURDIR)/$(BUILD)/$(1)/flow.sdc MODE_OUT=$(CURDIR)/$(BUILD)/$(1)/views/func.sdc \
		> $(BUILD)/$(1)/views/func_sdc.log 2>&1
	grep -v '^set_driving_cell' $(BUILD)/$(1)/views/func.sdc > $(call results,$(1))/6_9_views.sdc
	for corner in slow typical fast; do \
		$(call view_orfs,$(1)) do-generate_abstract ABSTRACT_SOURCE=6_9_views CORNERS=$$corner \
			> $(BUILD)/$(1)/views/$$corner.log 2>&1; \
		cp $(call results,$(1))/$(1)_$$corner.lib $(BUILD)/$(1)/views/; \
	done
	cp $(call results,$(1))/$(1).lef $(BUILD)/$(1)/views/
	cp $(BUILD)/$(1)/final/$(1).gds $(BUILD)/$(1)/views/$(1).gds
	cp $(BUILD)/$(1)/final/6_final.v $(BUILD)/$(1)/views/$(1).v
	cp $(BUILD)/$(1)/final/6_final.spef $(BUILD)/$(1)/views/$(1).spef
endef
