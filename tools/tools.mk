# Tool commands behind the stage targets of the top Makefile

SYNTH := gatesyn
PNR := /usr/local/bin/laypnr
PNR_RUN = $(PNR) -exit -no_init -threads $(THREADS)

# Flow scripts of OpenROAD-flow-scripts, driven by the router
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD)/$(1)/orfs \
	LEVEL_BUILD=$(CURDIR)/$(BUILD)/$(1) \
	OPENROAD_EXE=$(PNR) NUM_CORES=$(THREADS)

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
# sign-off reads it, with scan_en and test_mode held at 0
report = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_stage.tcl \
	RUN_LOG_NAME_STEM=report_$(2)_$(3) REPORT_ODB=$(CURDIR)/$(BUILD)/$(1)/$(2)/$(1).odb \
	REPORT_SDC=$(CURDIR)/$(BUILD)/$(1)/flow.sdc CORNERS=$(4) > $(BUILD)/$(1)/$(2)/timing_$(3).rpt 2>&1

define run_report
	$(call report,$(1),$(2),slow,slow)
	$(call report,$(1),$(2),fast,fast)
	env -u STC_TEST_PINS_FREE $(call report,$(1),$(2),slow_func,slow)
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
	$(call run_report,$(1),place)
endef

# Abstract of the placed partition: LEF, and one Liberty view per corner written alone
# The views are timed in the functional mode, from its constraints without the driving cells,
# which name the slow library and would add the clock port's driver to every arc
define run_abstract
	cp $(call results,$(1))/3_place.odb $(call results,$(1))/3_9_abstract.odb
	env -u STC_TEST_PINS_FREE $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/mode_sdc.tcl \
		RUN_LOG_NAME_STEM=abstract_sdc MODE_ODB=$(CURDIR)/$(call results,$(1))/3_place.odb \
		MODE_SDC=$(CURDIR)/$(BUILD)/$(1)/flow.sdc MODE_OUT=$(CURDIR)/$(BUILD)/$(1)/abstract/func.sdc \
		> $(BUILD)/$(1)/abstract/func_sdc.log 2>&1
	grep -v '^set_driving_cell' $(BUILD)/$(1)/abstract/func.sdc > $(call results,$(1))/3_9_abstract.sdc
	$(call orfs,$(1)) do-generate_abstract ABSTRACT_SOURCE=3_9_abstract CORNERS=slow \
		> $(BUILD)/$(1)/abstract/slow.log 2>&1
	$(call orfs,$(1)) do-generate_abstract ABSTRACT_SOURCE=3_9_abstract CORNERS=fast \
		> $(BUILD)/$(1)/abstract/fast.log 2>&1
	cp $(call results,$(1))/$(1).lef $(call results,$(1))/$(1)_slow.lib \
		$(call results,$(1))/$(1)_fast.lib $(BUILD)/$(1)/abstract/
endef
