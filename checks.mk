# Own checks of the targets that the sign-off command does not measure

include tools/checks.mk

CHECK_THREADS := 3
CHECK_TIMEOUT := 1800

# Layouts under check. Each level is read from its folder under CHECK_BUILD, with the sign-off run
# of the configuration that adds CHECK_CONFIG_SUFFIX to the level's name. The defaults are the
# grade's released layouts. Results go to CHECKS.
CHECK_BUILD := $(BUILD)
CHECK_CONFIG_SUFFIX :=
CHECKS := $(CHECK_BUILD)/checks
check_config = $(call signoff_name,$(1))$(CHECK_CONFIG_SUFFIX)
check_run = $(SIGNOFF_OUT)/$(call check_config,$(1))
check_views = $(CHECK_BUILD)/$(1)/views
CHECK_PARTITION_VIEWS = $(call check_views,stc_channel)

# The layout checks read this stage's database; the routed one replaces it once it exists
LAYOUT_STAGE ?= place
layout_db = $(CHECK_BUILD)/$(1)/$(LAYOUT_STAGE)/$(1).odb
layout_def = $(CHECK_BUILD)/$(1)/$(LAYOUT_STAGE)/$(1).def

KIT_DIR := $(FLOW_HOME)/platforms/asap7
CHECK_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(KIT_DIR)/lef/fakeram7_128x64.lef $(KIT_DIR)/lef/fakeram7_256x32.lef
SRAM_MODELS := model/macros/fakeram7_128x64.sv model/macros/fakeram7_256x32.sv

# A planted fault is caught when its check fails and the log holds the expected message
define expect_caught
	if $(2); then echo "fault $(1): NOT caught, the check passed"; exit 1; fi; \
	if grep -Eq "$(4)" $(3); then echo "fault $(1): caught"; else echo "fault $(1): NOT caught, no '$(4)' in $(3)"; exit 1; fi
endef

# Every own check with its log, in the order they run
OWN_CHECKS = check-reset-x:reset_x/sim.log check-reset-x-late-lanes:reset_x/late_lanes.log \
	check-reset-x-late-lanes-netlist:reset_x/late_lanes_netlist.log \
	$(foreach level,$(LEVELS),check-floorplan-$(level):floorplan/$(level).log) \
	$(foreach level,$(LEVELS),check-scan-$(level):scan/$(level)/) \
	$(foreach level,$(LEVELS),check-slvt-$(level):slvt/$(level).log) \
	$(foreach level,$(LEVELS),check-clocks-$(level):clocks/$(level).log) \
	$(foreach run,$(FLAT_RUNS),check-flat-timing-$(run):flat/$(run).log) \
	$(foreach level,$(LEVELS),check-views-$(level):views/$(level).log) \
	$(foreach run,$(MODEL_ARC_RUNS),check-model-arcs-$(run):model_arcs/$(run).log) \
	$(foreach level,$(LEVELS),check-standalone-sdc-$(level):sdc/$(level).log)
CHECK_RESULTS = $(CHECKS)/results.txt

# Each check runs in a make of its own, so that a failure never stops the checks after it. The
# target fails at the end unless every check has a result line and all of them passed. The results
# are started on the loop's own line, because make -n runs only that line.
.PHONY: checks test-checks
checks:
	mkdir -p $(CHECKS); rm -f $(CHECK_RESULTS); \
	for entry in $(OWN_CHECKS); do \
		check=$${entry%%:*}; \
		log=$(CHECKS)/$${entry#*:}; \
		if $(MAKE) --no-print-directory $$check; then result=passed; else result=FAILED; fi; \
		printf '%-7s %-34s %s\n' $$result $$check $$log >> $(CHECK_RESULTS); \
	done
	cat $(CHECK_RESULTS)
	passed=$$(grep -c '^passed ' $(CHECK_RESULTS) || true); \
	echo "own checks: $$passed of $(words $(OWN_CHECKS)) passed, results in $(CHECK_RESULTS)"; \
	test "$$passed" -eq $(words $(OWN_CHECKS))

test-checks: test-check-reset-x test-check-floorplan test-check-scan test-check-slvt test-check-clocks \
	test-check-acceptance test-check-flat-timing test-check-views test-check-model-arcs test-check-standalone-sdc

# Four-state reset simulation of both levels in two runs: each reset asserted in turn with the lane
# clocks running, and a power-up whose lane clocks start after the resets end. Both runs take the RTL
# that the top's design file lists. The late-lane run also takes the routed netlists of both levels,
# because an unknown lane write pointer reaches the lane state only in the gates. The RTL's if
# statements take it as false.
RESET_X_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(call check_config,hayle_stc).json"))["files"]))')
RESET_X_NETLISTS = $(CHECK_BUILD)/hayle_stc/final/6_final.v $(CHECK_BUILD)/stc_channel/final/6_final.v

# Run of design $(1) with the bench's options $(3), log $(2)
define reset_x_check
	mkdir -p $(CHECKS)/reset_x
	$(call run_reset_x,$(1),$(2),$(3)) \
		|| { grep -m 5 'unknown at' $(2); grep -e ' unknown in ' -e 'not all aligned' -e 'check failed' $(2) || tail -5 $(2); exit 1; }
	grep '^reset X check passed' $(2)
endef

.PHONY: check-reset-x check-reset-x-late-lanes check-reset-x-late-lanes-netlist test-check-reset-x
check-reset-x:
	test -n "$(RESET_X_FILES)"
	$(call reset_x_check,$(call reset_x_rtl,$(RESET_X_FILES)),$(CHECKS)/reset_x/sim.log,)

check-reset-x-late-lanes:
	test -n "$(RESET_X_FILES)"
	$(call reset_x_check,$(call reset_x_rtl,$(RESET_X_FILES)),$(CHECKS)/reset_x/late_lanes.log,late_lanes)

# The cell models are named by their path, because CELL_MODELS is set further down
check-reset-x-late-lanes-netlist: $(CHECKS)/cells/cells.v
	$(foreach netlist,$(RESET_X_NETLISTS),test -f $(netlist) || { echo "no netlist at $(netlist)"; exit 1; };)
	$(call reset_x_check,$(call reset_x_netlists,$(RESET_X_NETLISTS)),$(CHECKS)/reset_x/late_lanes_netlist.log,late_lanes)

# Each patch breaks a copy of the RTL. Its header names what the log must show (Expect:), the bench's
# options (Run:), and whether the partition is synthesized from the copy and simulated as a netlist
# under the copy's top (Netlist: stc_channel).
RESET_X_FAULTS = $(wildcard tests/cases/reset_x_faults/*.patch)
reset_x_fault_name = $(basename $(notdir $(1)))
reset_x_copy = $(CHECKS)/reset_x_faults/$(call reset_x_fault_name,$(1))
reset_x_header = $(shell sed -n 's/^$(2): //p' $(1))
reset_x_copy_files = $(subst rtl/,$(call reset_x_copy,$(1))/rtl/,$(2))
reset_x_fault_design = $(if $(call reset_x_header,$(1),Netlist), \
	$(call reset_x_rtl_partition_netlist,$(call reset_x_copy_files,$(1),$(call design_files,hayle_stc)),$(call reset_x_copy,$(1))/stc_channel.v), \
	$(call reset_x_rtl,$(call reset_x_copy_files,$(1),$(call design_files,hayle_stc))))

define reset_x_fault
	rm -rf $(call reset_x_copy,$(1)) && mkdir -p $(call reset_x_copy,$(1)) && cp -r rtl $(call reset_x_copy,$(1))/ \
		&& patch -s -p1 -d $(call reset_x_copy,$(1)) < $(1) || exit 1; \
	$(if $(call reset_x_header,$(1),Netlist), \
		cat $(call sdc_sources,stc_channel) > $(call reset_x_copy,$(1))/flow.sdc \
		&& $(call run_reset_x_synthesis,$(call reset_x_copy_files,$(1),$(RTL_stc_channel)),$(call reset_x_copy,$(1))) \
		|| { echo "fault $(call reset_x_fault_name,$(1)): synthesis failed"; exit 1; };) \
	$(call expect_caught,$(call reset_x_fault_name,$(1)),$(call run_reset_x,$(call reset_x_fault_design,$(1)),$(call reset_x_copy,$(1))/sim.log,$(call reset_x_header,$(1),Run)),$(call reset_x_copy,$(1))/sim.log,$(call reset_x_header,$(1),Expect))
endef

test-check-reset-x: $(CHECKS)/cells/cells.v
	test -n "$(RESET_X_FAULTS)"
	$(foreach patch,$(RESET_X_FAULTS),$(call reset_x_fault,$(patch)) ;)

# Outline, macro places, pin sides and scan targets of each level, on this stage's DEF. CI runs
# the same check on the partition's floorplan and placement only.
FLOORPLAN_LEFS = $(filter-out %/stc_channel.lef,$(PICTURE_LEFS)) $(wildcard $(CHECK_PARTITION_VIEWS)/stc_channel.lef)
floorplan_layout = LEVEL=$(1) PART=layout LEFS="$(FLOORPLAN_LEFS)" CONFIG=flow/$(1)/config.mk \
	DEF=$(call layout_def,$(1)) openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

.PHONY: check-floorplan test-check-floorplan $(addprefix check-floorplan-,$(LEVELS))
check-floorplan: $(addprefix check-floorplan-,$(LEVELS))

$(addprefix check-floorplan-,$(LEVELS)): check-floorplan-%:
	mkdir -p $(CHECKS)/floorplan
	$(call floorplan_layout,$*) > $(CHECKS)/floorplan/$*.log 2>&1 \
		|| { grep '^FAIL' $(CHECKS)/floorplan/$*.log; exit 1; }
	grep -h '^floorplan check' $(CHECKS)/floorplan/$*.log

# A turned SRAM, a wide channel, a broken chain and damaged spare clusters in the top, and a
# register group out of the spares' reach in the partition, must each fail the check
test-check-floorplan:
	scripts/test_check_floorplan.sh "$(FLOORPLAN_LEFS)" $(call layout_def,hayle_stc) $(call layout_def,stc_channel)

# Simulation models of the standard cells, from the functions in their Liberty files. The clock
# gate has none there, so its model comes from model/cells.
CELL_MODELS := $(CHECKS)/cells/cells.v
CELL_LIBS := $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT RVT SLVT, \
	$(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))

$(CELL_MODELS):
	test -n "$(CELL_LIBS)"
	mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -p "$(foreach lib,$(CELL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@" \
		> $(@D)/models.log 2>&1

# The testbench's acceptance run must fail on each planted fault and pass without one
.PHONY: test-check-acceptance
test-check-acceptance:
	$(run_acceptance_faults)

# Scan shift through every chain, on the netlist of the layout database. The chains are traced
# first, and a fault script then damages only the netlist, so that the simulation must see it.
# The top's chains run through the partitions' chains, so the top's check traces the partition
# into a folder of its own first and shifts through the partition's netlist in every copy.
.PHONY: check-scan test-check-scan $(addprefix check-scan-,$(LEVELS))
check-scan: $(addprefix check-scan-,$(LEVELS))

# Chains of level $(1) into folder $(2), with fault script $(3) on the database of level $(4)
define scan_trace
	$(if $(filter hayle_stc,$(1)),mkdir -p $(2)/stc_channel && \
		{ $(call run_scan_trace,stc_channel,$(call layout_db,stc_channel),$(2)/stc_channel,$(if $(filter-out $(1),$(4)),$(3))) \
		|| { grep '^FAIL' $(2)/stc_channel/trace.log; exit 1; }; } && ) \
	{ $(call run_scan_trace,$(1),$(call layout_db,$(1)),$(2),$(if $(filter $(1),$(4)),$(3))) \
		|| { grep '^FAIL' $(2)/trace.log; exit 1; }; }
endef

$(addprefix check-scan-,$(LEVELS)): check-scan-%: $(CELL_MODELS)
	rm -rf $(CHECKS)/scan/$*
	mkdir -p $(CHECKS)/scan/$*
	$(call scan_trace,$*,$(CHECKS)/scan/$*)
	$(call run_scan_shift,$*,$(CHECKS)/scan/$*) \
		|| { grep -m 10 ERROR $(CHECKS)/scan/$*/shift.log; exit 1; }
	grep '^scan shift passed' $(CHECKS)/scan/$*/shift.log

# A fault script damages the database of the level it is listed with, or the one on its
# "# Database:" line
SCAN_FAULTS := stc_channel:scan_enable_cut hayle_stc:scan_enable_cut hayle_stc:partition_chains_crossed \
	hayle_stc:partition_flop_skipped
scan_fault_folder = $(CHECKS)/scan_faults/$(1)_$(2)
scan_fault_script = tests/cases/scan_faults/$(1).tcl
scan_fault_database = $(or $(shell sed -n 's/^# Database: //p' $(call scan_fault_script,$(2))),$(1))

define scan_fault
	rm -rf $(call scan_fault_folder,$(1),$(2)) && mkdir -p $(call scan_fault_folder,$(1),$(2)); \
	$(call scan_trace,$(1),$(call scan_fault_folder,$(1),$(2)),$(call scan_fault_script,$(2)),$(call scan_fault_database,$(1),$(2))) || exit 1; \
	$(call expect_caught,$(1):$(2),$(call run_scan_shift,$(1),$(call scan_fault_folder,$(1),$(2))),$(call scan_fault_folder,$(1),$(2))/shift.log,$$(sed -n 's/^# Expect: //p' $(call scan_fault_script,$(2))))
endef

test-check-scan: $(CELL_MODELS)
	$(foreach entry,$(SCAN_FAULTS),$(call scan_fault,$(firstword $(subst :, ,$(entry))),$(lastword $(subst :, ,$(entry)))) ;)

# SLVT share of each level's layout
.PHONY: check-slvt test-check-slvt $(addprefix check-slvt-,$(LEVELS))
check-slvt: $(addprefix check-slvt-,$(LEVELS))

$(addprefix check-slvt-,$(LEVELS)): check-slvt-%:
	mkdir -p $(CHECKS)/slvt
	timeout 300 tclsh scripts/check_slvt.tcl $(call layout_def,$*) 2>&1 | tee $(CHECKS)/slvt/$*.log

test-check-slvt:
	for case in tests/cases/slvt_share/*.def tests/cases/slvt_share/*.v; do \
		mkdir -p $(CHECKS)/slvt; log=$(CHECKS)/slvt/$$(basename $$case).log; \
		$(call expect_caught,$$case,timeout 300 tclsh scripts/check_slvt.tcl $$case > $$log,$$log,^FAIL); \
	done

# Clock insertion and skew at SS: the partition on its database, the top flat with the partition's
# netlist in all four copies. A layout after the tree is timed with its sign-off run's netlists,
# functional constraints and extracted parasitics, the top's own and one for each partition copy.
# Before the tree the flow's constraints and the placement estimate serve.
CLOCK_ROUTED := $(if $(filter grt route eco final,$(LAYOUT_STAGE)),1)
clock_run = $(call check_run,$(1))
clock_sdcs = $(if $(CLOCK_ROUTED),$(call clock_run,$(1))/timing/func/SS/effective.sdc,$(call design_sdc,$(1)))
clock_top_spefs = =$(call clock_run,hayle_stc)/parasitics/SS.spef \
	$(foreach copy,$(1),u_chan$(copy)=$(call clock_run,stc_channel)/parasitics/SS.spef)
CLOCK_SIGNOFF_NETLISTS = $(foreach level,$(LEVELS),$(call clock_run,$(level))/layout/final.v)
CLOCK_SPEFS_stc_channel ?= $(if $(CLOCK_ROUTED),=$(call clock_run,stc_channel)/parasitics/SS.spef)
CLOCK_SPEFS_hayle_stc ?= $(if $(CLOCK_ROUTED),$(call clock_top_spefs,0 1 2 3))
CLOCK_NETLISTS = $(if $(CLOCK_ROUTED),$(CLOCK_SIGNOFF_NETLISTS),$(foreach level,$(LEVELS),$(CHECKS)/clocks/$(level).v))

.PHONY: check-clocks test-check-clocks check-clocks-stc_channel check-clocks-hayle_stc
check-clocks: check-clocks-stc_channel check-clocks-hayle_stc

check-clocks-stc_channel:
	mkdir -p $(CHECKS)/clocks
	$(call run_clock_figures,stc_channel,$(call layout_db,stc_channel),,$(CHECKS)/clocks/stc_channel.log,$(CLOCK_SPEFS_stc_channel),$(call clock_sdcs,stc_channel),$(CLOCK_ROUTED)) \
		|| { grep '^FAIL' $(CHECKS)/clocks/stc_channel.log; exit 1; }
	grep '^ok' $(CHECKS)/clocks/stc_channel.log

check-clocks-hayle_stc:
	mkdir -p $(CHECKS)/clocks
	$(if $(CLOCK_ROUTED),,$(foreach level,$(LEVELS),$(call run_netlist,$(call layout_db,$(level)),$(CHECKS)/clocks/$(level).v);))
	$(call run_clock_figures,hayle_stc,,$(CLOCK_NETLISTS),$(CHECKS)/clocks/hayle_stc.log,$(CLOCK_SPEFS_hayle_stc),$(call clock_sdcs,hayle_stc),$(CLOCK_ROUTED)) \
		|| { grep '^FAIL' $(CHECKS)/clocks/hayle_stc.log; exit 1; }
	grep '^ok' $(CHECKS)/clocks/hayle_stc.log

# The placed partition has no clock tree, the routed one given no parasitics would count its wires as
# ideal or estimated, and the flat top without the parasitics of u_chan3 leaves that copy's clock nets
# bare. The check must report each as a failure.
test-check-clocks:
	mkdir -p $(CHECKS)/clock_faults
	$(call expect_caught,placed_partition,$(call run_clock_figures,stc_channel,$(BUILD)/stc_channel/place/stc_channel.odb,,$(CHECKS)/clock_faults/placed.log,,$(call design_sdc,stc_channel)),$(CHECKS)/clock_faults/placed.log,no clock tree)
	$(call expect_caught,routed_without_parasitics,$(call run_clock_figures,stc_channel,$(CHECK_BUILD)/stc_channel/final/stc_channel.odb,,$(CHECKS)/clock_faults/routed.log,,$(call clock_run,stc_channel)/timing/func/SS/effective.sdc,1),$(CHECKS)/clock_faults/routed.log,is routed and no extracted parasitics)
	$(call expect_caught,copy_without_parasitics,$(call run_clock_figures,hayle_stc,,$(CLOCK_SIGNOFF_NETLISTS),$(CHECKS)/clock_faults/copy.log,$(call clock_top_spefs,0 1 2),$(call clock_run,hayle_stc)/timing/func/SS/effective.sdc,1),$(CHECKS)/clock_faults/copy.log,clock net driven by u_chan3/.* has no extracted parasitics)

# Flat setup and hold of the routed top with its partitions, in every mode and corner, from the
# final netlists and parasitics that the sign-off run of each level writes
FLAT_NETLISTS = $(call check_run,stc_channel)/layout/final.v $(call check_run,hayle_stc)/layout/final.v
spef_corner = $(if $(filter slow,$(1)),SS,FF)
flat_spefs = =$(call check_run,hayle_stc)/parasitics/$(call spef_corner,$(1)).spef \
	$(foreach copy,0 1 2 3,u_chan$(copy)=$(call check_run,stc_channel)/parasitics/$(call spef_corner,$(1)).spef)
flat_sdc = $(call check_run,hayle_stc)/timing/$(1)/$(call spef_corner,$(2))/effective.sdc
FLAT_RUNS := func-slow func-fast shift-slow shift-fast

.PHONY: check-flat-timing $(addprefix check-flat-timing-,$(FLAT_RUNS))
check-flat-timing: $(addprefix check-flat-timing-,$(FLAT_RUNS))

$(addprefix check-flat-timing-,$(FLAT_RUNS)): check-flat-timing-%:
	mkdir -p $(CHECKS)/flat
	TOP_SDC=$(call flat_sdc,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))) \
		$(call run_flat_timing,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(FLAT_NETLISTS),$(call flat_spefs,$(word 2,$(subst -, ,$*))),$(CHECKS)/flat/$*.log) \
		|| { grep '^FAIL' $(CHECKS)/flat/$*.log; exit 1; }
	grep '^ok' $(CHECKS)/flat/$*.log

# A partition copy made slow, and one copy's parasitics missing, must each fail the check
.PHONY: test-check-flat-timing
test-check-flat-timing:
	mkdir -p $(CHECKS)/flat_faults
	$(call expect_caught,slow_partition_copy,TOP_SDC=$(call flat_sdc,func,slow) $(call run_flat_timing,func,slow,$(FLAT_NETLISTS),$(call flat_spefs,slow),$(CHECKS)/flat_faults/slow_copy.log,tests/cases/flat_timing_faults/slow_partition_copy.tcl),$(CHECKS)/flat_faults/slow_copy.log,$$(sed -n 's/^# Expect: //p' tests/cases/flat_timing_faults/slow_partition_copy.tcl))
	$(call expect_caught,missing_parasitics,TOP_SDC=$(call flat_sdc,func,slow) $(call run_flat_timing,func,slow,$(FLAT_NETLISTS),$(subst $(call check_config,stc_channel)/parasitics/SS.spef,$(call check_config,stc_channel)/parasitics/none.spef,$(call flat_spefs,slow)),$(CHECKS)/flat_faults/missing.log),$(CHECKS)/flat_faults/missing.log,FAIL flat timing func slow: no parasitics)

# Abstract and pin order of each level against its routed DEF and flow settings, and against a
# reference outline, pins and pin order that hold for both grades. The top keeps release 1.2's. The
# partition's lane_phase port has 16 bits from release 1.5 on, four more pins on its north edge, so
# it is held to release 1.5's first layouts.
PIN_REFERENCE := tests/cases/release_1_2_views
PARTITION_PIN_REFERENCE := tests/cases/release_1_5_views
pin_reference_file = $(if $(filter stc_channel,$(1)),$(PARTITION_PIN_REFERENCE),$(PIN_REFERENCE))/$(1).txt
views_check = timeout 300 tclsh scripts/check_views.tcl $(call check_views,$(1))/$(1).lef \
	$(call check_views,$(1))/$(1)_pins.csv $(CHECK_BUILD)/$(1)/final/$(1).def flow/$(1)/config.mk \
	$(if $(2),$(2),$(call pin_reference_file,$(1)))

.PHONY: check-views test-check-views $(addprefix check-views-,$(LEVELS))
check-views: $(addprefix check-views-,$(LEVELS))

$(addprefix check-views-,$(LEVELS)): check-views-%:
	mkdir -p $(CHECKS)/views
	$(call views_check,$*) > $(CHECKS)/views/$*.log || { grep '^FAIL' $(CHECKS)/views/$*.log; exit 1; }
	grep '^ok' $(CHECKS)/views/$*.log

# Each fault edits the partition's abstract, pin order, DEF or reference as the check reads them.
# The check must also fail without its reference.
VIEWS_FAULTS := $(filter-out tests/cases/views_faults/model_%,$(wildcard tests/cases/views_faults/*.tcl))

test-check-views:
	mkdir -p $(CHECKS)/views_faults
	for fault in $(VIEWS_FAULTS); do \
		log=$(CHECKS)/views_faults/$$(basename $$fault .tcl).log; \
		$(call expect_caught,$$fault,FAULT=$$fault $(call views_check,stc_channel) > $$log,$$log,$$(sed -n 's/^# Expect: //p' $$fault)); \
	done
	$(call expect_caught,missing_reference,$(call views_check,stc_channel,$(PARTITION_PIN_REFERENCE)/none.txt) > $(CHECKS)/views_faults/missing_reference.log,$(CHECKS)/views_faults/missing_reference.log,cannot read '$(PARTITION_PIN_REFERENCE)/none.txt')

# Reference of release 1.2's outline, pins and pin order, from the hand-off views of both grades in
# RELEASE_1_2_BUILD, the build folder of a checkout of release 1.2 after its make signoff at both
# grades. A pin order file that the folder lacks is written from the level's routed DEF into
# PIN_REFERENCE_WORK, as make views does.
RELEASE_1_2_BUILD ?=
PIN_REFERENCE_WORK ?= $(BUILD)/pin_reference
release_1_2_folder = $(RELEASE_1_2_BUILD)/$(if $(filter 1250,$(1)),1250/)eco
release_1_2_views = $(call release_1_2_folder,$(2))/$(1)/views
release_1_2_pins = $(or $(wildcard $(call release_1_2_views,$(1),$(2))/$(1)_pins.csv),$(PIN_REFERENCE_WORK)/$(2)/$(1)_pins.csv)

define release_1_2_pin_order
	$(if $(filter $(PIN_REFERENCE_WORK)/%,$(call release_1_2_pins,$(1),$(2))), \
		mkdir -p $(PIN_REFERENCE_WORK)/$(2) && \
		LEFS="$(call pin_lefs,$(1),$(call release_1_2_folder,$(2)))" DEF=$(call release_1_2_folder,$(2))/$(1)/final/$(1).def \
		OUT=$(call release_1_2_pins,$(1),$(2)) timeout 1200 openroad -exit -no_init -no_splash \
		flow/scripts/write_pin_order.tcl > $(PIN_REFERENCE_WORK)/$(2)/$(1)_pins.log 2>&1)
endef

define pin_reference
	$(call release_1_2_pin_order,$(1),1120)
	$(call release_1_2_pin_order,$(1),1250)
	tclsh scripts/write_pin_reference.tcl $(PIN_REFERENCE)/$(1).txt \
		"$(1).lef and $(1)_pins.csv of release 1.2 (commit c67f427) at 1.12 and 1.25 GHz$(if $(filter $(PIN_REFERENCE_WORK)/%,$(call release_1_2_pins,$(1),1120)),$(comma) its pin order files written again from the routed DEFs)" \
		$(foreach grade,1120 1250,$(call release_1_2_views,$(1),$(grade))/$(1).lef $(call release_1_2_pins,$(1),$(grade)))
endef

.PHONY: pin-reference
pin-reference:
	test -n "$(RELEASE_1_2_BUILD)"
	mkdir -p $(PIN_REFERENCE)
	$(call pin_reference,stc_channel)
	$(call pin_reference,hayle_stc)

# Reference of the partition from release 1.5's first layouts, in this tree's build folders of both
# grades, written once those layouts are routed. A pin order file that make views has not written yet
# is written from the routed DEF into PIN_REFERENCE_WORK.
RELEASE_1_5_COMMIT ?= $(shell git rev-parse --short HEAD)
release_1_5_folder = build$(if $(filter 1250,$(1)),/1250)
release_1_5_pins = $(or $(wildcard $(call release_1_5_folder,$(1))/stc_channel/views/stc_channel_pins.csv),$(PIN_REFERENCE_WORK)/$(1)/stc_channel_pins.csv)

define release_1_5_pin_order
	$(if $(filter $(PIN_REFERENCE_WORK)/%,$(call release_1_5_pins,$(1))), \
		mkdir -p $(PIN_REFERENCE_WORK)/$(1) && \
		LEFS="$(call pin_lefs,stc_channel,$(call release_1_5_folder,$(1)))" \
		DEF=$(call release_1_5_folder,$(1))/stc_channel/final/stc_channel.def OUT=$(call release_1_5_pins,$(1)) \
		timeout 1200 openroad -exit -no_init -no_splash flow/scripts/write_pin_order.tcl \
		> $(PIN_REFERENCE_WORK)/$(1)/stc_channel_pins.log 2>&1)
endef

.PHONY: partition-pin-reference
partition-pin-reference:
	$(call release_1_5_pin_order,1120)
	$(call release_1_5_pin_order,1250)
	mkdir -p $(PARTITION_PIN_REFERENCE)
	tclsh scripts/write_pin_reference.tcl $(PARTITION_PIN_REFERENCE)/stc_channel.txt \
		"stc_channel.lef and stc_channel_pins.csv of release 1.5 (commit $(RELEASE_1_5_COMMIT)) at 1.12 and 1.25 GHz$(if $(filter $(PIN_REFERENCE_WORK)/%,$(call release_1_5_pins,1120)),$(comma) the pin order written from its routed DEF)" \
		$(foreach grade,1120 1250,$(call release_1_5_folder,$(grade))/stc_channel/views/stc_channel.lef $(call release_1_5_pins,$(grade)))

# Timing views of each level against the routed level at SS and FF, with the sign-off run's
# parasitics; log and table at $(3).log and $(3).tsv, fault script $(4) if given
MODEL_ARC_RUNS := $(foreach level,$(LEVELS),$(level)-slow $(level)-fast)
model_arcs = env -u STC_TEST_PINS_FREE LEVEL=$(1) CORNER=$(2) MODEL=$(call check_views,$(1))/$(1)_$(2).lib \
	NETLIST=$(CHECK_BUILD)/$(1)/final/6_final.v SPEF=$(call check_run,$(1))/parasitics/$(call spef_corner,$(2)).spef \
	PARTITION_LIB=$(CHECK_PARTITION_VIEWS)/stc_channel_$(2).lib \
	LEFS="$(CHECK_LEFS) $(if $(filter hayle_stc,$(1)),$(CHECK_PARTITION_VIEWS)/stc_channel.lef)" \
	REPORT=$(3).tsv FAULT=$(4) timeout $(CHECK_TIMEOUT) openroad -exit -no_init -no_splash \
	-threads $(CHECK_THREADS) scripts/check_model_arcs.tcl > $(3).log 2>&1

.PHONY: check-model-arcs test-check-model-arcs $(addprefix check-model-arcs-,$(MODEL_ARC_RUNS))
check-model-arcs: $(addprefix check-model-arcs-,$(MODEL_ARC_RUNS))

$(addprefix check-model-arcs-,$(MODEL_ARC_RUNS)): check-model-arcs-%:
	mkdir -p $(CHECKS)/model_arcs
	$(call model_arcs,$(firstword $(subst -, ,$*)),$(lastword $(subst -, ,$*)),$(CHECKS)/model_arcs/$*) \
		|| { grep '^FAIL' $(CHECKS)/model_arcs/$*.log; exit 1; }
	grep '^ok' $(CHECKS)/model_arcs/$*.log

# A view shifted by a driving cell's delay, and the fast view checked as the slow one, must each fail
test-check-model-arcs:
	mkdir -p $(CHECKS)/model_arc_faults
	for fault in $(wildcard tests/cases/views_faults/model_*.tcl); do \
		stem=$(CHECKS)/model_arc_faults/$$(basename $$fault .tcl); \
		$(call expect_caught,$$fault,$(call model_arcs,stc_channel,slow,$$stem,$$fault),$$stem.log,$$(sed -n 's/^# Expect: //p' $$fault)); \
	done

# Standalone SDC of each level, mode and corner, read alone, against the sign-off run's slack per
# clock at the same corner
.PHONY: check-standalone-sdc test-check-standalone-sdc $(addprefix check-standalone-sdc-,$(LEVELS))
check-standalone-sdc: $(addprefix check-standalone-sdc-,$(LEVELS))

$(addprefix check-standalone-sdc-,$(LEVELS)): check-standalone-sdc-%:
	mkdir -p $(CHECKS)/sdc
	tclsh scripts/sdc_correlation.tcl $* $(call check_views,$*) $(CHECKS)/sdc/$* $(call check_run,$*) > $(CHECKS)/sdc/$*.log 2>&1 \
		|| { grep '^FAIL' $(CHECKS)/sdc/$*.log; exit 1; }
	grep '^ok' $(CHECKS)/sdc/$*.log

# A port budget 50 ps off, a lost exception and the SS file read at FF, each in the partition's
# standalone SDC, must each fail
test-check-standalone-sdc:
	mkdir -p $(CHECKS)/sdc_faults
	for fault in tests/cases/standalone_sdc_faults/*.tcl; do \
		name=$$(basename $$fault .tcl); log=$(CHECKS)/sdc_faults/$$name.log; \
		$(call expect_caught,$$name,MODES="$$(sed -n 's/^# Mode: //p' $$fault)" CORNERS="$$(sed -n 's/^# Corner: //p' $$fault)" FAULT=$$fault \
			tclsh scripts/sdc_correlation.tcl stc_channel $(call check_views,stc_channel) $(CHECKS)/sdc_faults/$$name \
			$(call check_run,stc_channel) > $$log 2>&1,$$log,$$(sed -n 's/^# Expect: //p' $$fault)); \
	done
