# Hayle-STC: synthesis and layout of the channel partition and the top

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

LEVELS := stc_channel hayle_stc
THREADS := 4

# Speed grade: 1120 (1.12 GHz, the released one) or 1250 (1.25 GHz). Each grade has its own design
# files, mode constraints, sign-off configurations and build folder.
GRADE ?= 1120
grade_suffix := $(if $(filter 1120,$(GRADE)),,_$(GRADE))
BUILD := build$(if $(grade_suffix),/$(GRADE))
signoff_name = $(1)$(grade_suffix)
SIGNOFF_OUT := build/signoff
export GRADE

# RTL of each level as its sign-off design file lists it
design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(call signoff_name,$(1)).json"))["files"]))')
RTL_stc_channel := $(filter rtl/%,$(call design_files,stc_channel))
RTL_hayle_stc := $(filter rtl/%,$(call design_files,hayle_stc))

# Layout scripts that a level's settings name, and those that every level sources
COMMON_SCRIPTS := $(addprefix flow/scripts/,pin_util.tcl scan_swap.tcl write_def.tcl report_stage.tcl mode_sdc.tcl \
	port_buffers.tcl)
ECO_SCRIPTS := flow/scripts/eco.tcl
level_scripts = $(sort $(addprefix flow/scripts/,$(shell grep -o '[a-z_]*\.tcl' flow/$(1)/config.mk)) $(COMMON_SCRIPTS))

# The top reads the channel as a hardened block, by the views of its routed layout
BLACKBOXES_hayle_stc := stc_channel
PARTITION_VIEWS := $(BUILD)/stc_channel/views

include tools/tools.mk

# Functional constraints in the order the design file lists them, with scan_en and test_mode
# left free so that shift paths are repaired too. A scratch file stands in until they exist.
export STC_TEST_PINS_FREE := 1

# The sign-off command reads the modes as they stand, with the test pins held, so it never
# inherits the flow's setting above
SIGNOFF := env -u STC_TEST_PINS_FREE signoff
design_sdc = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(call signoff_name,$(1)).json"))["flow"]["sdc"]))')
sdc_sources = $(or $(wildcard $(call design_sdc,$(1))),$(BUILD)/$(1)/scratch.sdc)

# Tool files that every stage reads
FLOW_TOOLS := tools/tools.mk tools/flow_hooks.tcl

# A stage runs again only when the content of its inputs or the key of the stage before it changes
key = $(firstword $(shell cat $(sort $(1)) 2>/dev/null | cat - <(echo '$(2)') | sha256sum))

define level_keys
KEY_$(1)_synth := $$(call key,$(RTL_$(1)) $(call sdc_sources,$(1)) tools/synth.tcl $(FLOW_TOOLS) flow/$(1)/config.mk,$(1) $(GRADE))
KEY_$(1)_floorplan := $$(call key,$(FLOW_TOOLS) flow/$(1)/config.mk $$(call level_scripts,$(1)) $(call sdc_sources,$(1)),$$(KEY_$(1)_synth) $(2))
KEY_$(1)_place := $$(call key,$(FLOW_TOOLS) flow/$(1)/config.mk $$(call level_scripts,$(1)),$$(KEY_$(1)_floorplan))
KEY_$(1)_cts := $$(call key,$(FLOW_TOOLS) flow/$(1)/config.mk $$(call level_scripts,$(1)),$$(KEY_$(1)_place))
KEY_$(1)_grt := $$(call key,$(FLOW_TOOLS) flow/$(1)/config.mk $$(call level_scripts,$(1)),$$(KEY_$(1)_cts))
KEY_$(1)_route := $$(call key,$(FLOW_TOOLS) flow/$(1)/config.mk $$(call level_scripts,$(1)),$$(KEY_$(1)_grt))
KEY_$(1)_eco := $$(call key,$(FLOW_TOOLS) flow/$(1)/config.mk $$(call level_scripts,$(1)) $(ECO_SCRIPTS),$$(KEY_$(1)_route))
KEY_$(1)_final := $$(call key,$(FLOW_TOOLS) flow/$(1)/config.mk $$(call level_scripts,$(1)) $(ECO_SCRIPTS),$$(KEY_$(1)_eco))
KEY_$(1)_views := $$(call key,$(FLOW_TOOLS) tools/view_hooks.tcl flow/$(1)/config.mk $$(call level_scripts,$(1)) $(ECO_SCRIPTS),$$(KEY_$(1)_final))
endef

$(eval $(call level_keys,stc_channel,))
$(eval $(call level_keys,hayle_stc,$(KEY_stc_channel_views)))

stamp = $(BUILD)/$(1)/$(2)/$(KEY_$(1)_$(2)).done

# One target per level and stage; the stamp file is named by the key
define stage_rule
.PHONY: $(1)-$(2)
$(1)-$(2): $(call stamp,$(1),$(2))
$(call stamp,$(1),$(2)): | $(3)
	rm -rf $(BUILD)/$(1)/$(2)
	mkdir -p $(BUILD)/$(1)/$(2)
	$$(call run_$(2),$(1))
	touch $$@
endef

$(foreach level,$(LEVELS),$(eval $(call stage_rule,$(level),synth,$(BUILD)/$(level)/flow.sdc)))
$(foreach level,$(LEVELS),$(eval $(call stage_rule,$(level),place,$(call stamp,$(level),floorplan))))
$(foreach level,$(LEVELS),$(eval $(call stage_rule,$(level),cts,$(call stamp,$(level),place))))
$(foreach level,$(LEVELS),$(eval $(call stage_rule,$(level),grt,$(call stamp,$(level),cts))))
$(foreach level,$(LEVELS),$(eval $(call stage_rule,$(level),route,$(call stamp,$(level),grt))))
$(foreach level,$(LEVELS),$(eval $(call stage_rule,$(level),eco,$(call stamp,$(level),route))))
$(foreach level,$(LEVELS),$(eval $(call stage_rule,$(level),final,$(call stamp,$(level),eco))))
$(eval $(call stage_rule,stc_channel,floorplan,$(call stamp,stc_channel,synth)))
$(eval $(call stage_rule,hayle_stc,floorplan,$(call stamp,hayle_stc,synth) $(call stamp,stc_channel,views)))
$(foreach level,$(LEVELS),$(eval $(call stage_rule,$(level),views,$(call stamp,$(level),final))))

$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/flow.sdc: $(call sdc_sources,$(level)) ; \
	mkdir -p $$(@D) && cat $$^ > $$@))

.PHONY: synth floorplan place cts grt route eco final views
synth floorplan place cts grt route eco final: %: $(foreach level,$(LEVELS),$(level)-%)

# Pin order of routed level $(1) in build folder $(2), from its DEF
pin_lefs = $(filter-out %/stc_channel.lef,$(PICTURE_LEFS)) $(if $(filter hayle_stc,$(1)),$(2)/stc_channel/views/stc_channel.lef)
define pin_order
	LEFS="$(call pin_lefs,$(1),$(2))" DEF=$(2)/$(1)/final/$(1).def OUT=$(2)/$(1)/views/$(1)_pins.csv \
		timeout 1200 openroad -exit -no_init -no_splash flow/scripts/write_pin_order.tcl > $(2)/$(1)/views/pins.log 2>&1
endef

# Hand-off views of both levels in build folder $(1), whose sign-off runs are the configurations
# with suffix $(2): the standalone constraints of each mode and corner and the pin orders. The
# standalone SDCs take the layout, clock arrivals and parasitics of each level's sign-off run,
# which make signoff writes.
# The router's abstract obstructs the bounding box of all shapes, and the rails carry that 9 to 23 nm
# past the top's south and north edges, where it leaves no way into the M5 pins because M6 above them
# is obstructed too. The top's obstructions are therefore clipped to its outline. The partition's
# abstract stays as the top was built against it.
# The Liberty views of each level, written again on the parasitics that its sign-off run in
# $(SIGNOFF_OUT) with suffix $(2) extracted at each corner, once the run is seen to have judged this
# layout (its DEF is the same file). The views stage writes them on the flow's own extraction, which
# read the 1.25 GHz top's apb_rdata[0] 8 ps longer than sign-off's and put the slow view's arc
# 16.3 ps from the layout (run 019). The top is laid out and signed off against the partition's
# views of the views stage; these are the ones handed off.
level_run = $(SIGNOFF_OUT)/$(call signoff_name,$(1))$(2)
define signoff_liberty
	cmp -s $(call level_run,$(1),$(2))/layout/final.def $(BUILD)/$(1)/final/$(1).def \
		|| { echo "views of $(1): $(call level_run,$(1),$(2)) did not judge this layout"; exit 1; }
	for corner in slow typical fast; do \
		case $$corner in slow) flavor=SS;; fast) flavor=FF;; *) flavor=TT;; esac; \
		cp $(call level_run,$(1),$(2))/parasitics/$$flavor.spef $(call results,$(1))/6_9_views.spef; \
		$(call view_orfs,$(1)) do-generate_abstract ABSTRACT_SOURCE=6_9_views CORNERS=$$corner \
			> $(BUILD)/$(1)/views/$${corner}_signoff_parasitics.log 2>&1; \
		cp $(call results,$(1))/$(1)_$$corner.lib $(BUILD)/$(1)/views/; \
	done
endef

define hand_off_views
	$(call signoff_liberty,stc_channel,$(2))
	$(call signoff_liberty,hayle_stc,$(2))
	awk '/^ *SIZE /{w=$$2; h=$$4} /^  OBS/{obs=1} /^  END$$/{obs=0} obs && $$1=="RECT"{$$0=sprintf("     RECT  %.3f %.3f %.3f %.3f ;", ($$2<0?0:$$2), ($$3<0?0:$$3), ($$4>w?w:$$4), ($$5>h?h:$$5))} {print}' \
		$(1)/hayle_stc/orfs/results/asap7/hayle_stc/base/hayle_stc.lef > $(1)/hayle_stc/views/hayle_stc.lef
	$(call pin_order,stc_channel,$(1))
	$(call pin_order,hayle_stc,$(1))
	scripts/standalone_sdc.sh stc_channel $(1)/stc_channel/views $(1)/stc_channel/sdc \
		$(SIGNOFF_OUT)/$(call signoff_name,stc_channel)$(2)
	scripts/standalone_sdc.sh hayle_stc $(1)/hayle_stc/views $(1)/hayle_stc/sdc \
		$(SIGNOFF_OUT)/$(call signoff_name,hayle_stc)$(2)
endef

views: $(foreach level,$(LEVELS),$(level)-views)
	$(call hand_off_views,$(BUILD),)

# Pictures of each saved layout, drawn from its DEF
PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef \
	$(wildcard $(PARTITION_VIEWS)/stc_channel.lef)

.PHONY: pictures
pictures:
	for def in $(wildcard $(addprefix $(BUILD)/*/,$(addsuffix /*.def,floorplan place cts final))); do \
		QT_QPA_PLATFORM=offscreen LEFS="$(PICTURE_LEFS)" DEF=$$def PNG=$${def%.def}.png \
			openroad -exit -no_init -no_splash flow/scripts/save_picture.tcl > $${def%.def}_picture.log 2>&1; \
	done

# Picture of the routed top with every clock gate, SRAM clock buffer and gate delay buffer framed
# (fillers and decaps aside, which the picture does not draw)
.PHONY: gate-pictures
gate-pictures: hayle_stc-final
	picture=$(BUILD)/hayle_stc/final/hayle_stc; \
	awk '/^COMPONENTS/{c=1;next} /^END COMPONENTS/{c=0} c && $$1=="-" && ($$3 ~ /^ICG/ || $$2 ~ /^sram_clock_buffer_/ || $$2 ~ /^gate_delay_/) {print $$2}' \
		$$picture.def > $${picture}_gates.txt; \
	test -s $${picture}_gates.txt; \
	QT_QPA_PLATFORM=offscreen RESOLUTION=0.1 LEFS="$(PICTURE_LEFS)" DEF=$$picture.def CELLS=$${picture}_gates.txt \
		BOXES=$${picture}_gate_boxes.txt PNG=$${picture}_plain.png \
		openroad -exit -no_init -no_splash flow/scripts/save_marked_picture.tcl > $${picture}_picture.log 2>&1; \
	python3 scripts/mark_cells.py $${picture}_plain.png $${picture}_gate_boxes.txt $${picture}_gates.png

# Pictures of both routed levels with every spare cell framed
.PHONY: spare-pictures
spare-pictures: stc_channel-final hayle_stc-final
	for level in $(LEVELS); do \
		picture=$(BUILD)/$$level/final/$${level}_spares; \
		awk '/^COMPONENTS/{c=1;next} /^END COMPONENTS/{c=0} c && $$1=="-" && $$2 ~ /^spare_/ {print $$2}' \
			$(BUILD)/$$level/final/$$level.def > $$picture.txt; \
		test -s $$picture.txt; \
		QT_QPA_PLATFORM=offscreen RESOLUTION=$$([ $$level = hayle_stc ] && echo 0.1 || echo 0.05) LEFS="$(PICTURE_LEFS)" \
			DEF=$(BUILD)/$$level/final/$$level.def CELLS=$$picture.txt BOXES=$${picture}_boxes.txt PNG=$${picture}_plain.png \
			openroad -exit -no_init -no_splash flow/scripts/save_marked_picture.tcl > $${picture}_picture.log 2>&1; \
		python3 scripts/mark_cells.py $${picture}_plain.png $${picture}_boxes.txt $$picture.png; \
	done

# Every level from a clean checkout to GDS, the sign-off command on each level, partition first, the
# hand-off views, the own checks on the routed layouts, the directed cases on the routed netlists and
# the power table. The partition's Liberty views are written on its sign-off run's parasitics before
# the top is signed off, so that the top is judged against the views that are handed off. Its
# failures are the next work. Eight cores for each sign-off run, so that both grades can run side by
# side and repeat exactly.
SIGNOFF_CORES := 8
# SIGNOFF_ARGS=--record writes each run's main figures to runs/signoff.csv, after a change that
# moves them, in place of comparing them
SIGNOFF_ARGS ?=
TOP_NETLIST = $(BUILD)/hayle_stc/final/6_final.v
PARTITION_NETLIST = $(BUILD)/stc_channel/final/6_final.v

# Every step runs, and a failed one is added to SIGNOFF_FAILED, which fails the target at the end.
# The steps stand on lines of their own, because make runs a whole line that calls make even under
# make -n, and would then start the sign-off command and empty its last results.
SIGNOFF_FAILED = $(BUILD)/signoff_failed.txt

.PHONY: signoff partition-liberty
signoff: stc_channel-views hayle_stc-final
	rm -f $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/$(call signoff_name,stc_channel).toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) \
		|| echo "sign-off of $(call signoff_name,stc_channel)" >> $(SIGNOFF_FAILED)
	$(MAKE) partition-liberty || echo partition-liberty >> $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/$(call signoff_name,hayle_stc).toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) \
		|| echo "sign-off of $(call signoff_name,hayle_stc)" >> $(SIGNOFF_FAILED)
	$(MAKE) views || echo views >> $(SIGNOFF_FAILED)
	$(MAKE) checks LAYOUT_STAGE=final || echo checks >> $(SIGNOFF_FAILED)
	$(MAKE) directed-netlist DIRECTED_TOP_NETLIST=$(TOP_NETLIST) DIRECTED_PARTITION_NETLIST=$(PARTITION_NETLIST) \
		|| echo directed-netlist >> $(SIGNOFF_FAILED)
	$(MAKE) short-reset-netlist SHORT_RESET_TOP_NETLIST=$(TOP_NETLIST) SHORT_RESET_PARTITION_NETLIST=$(PARTITION_NETLIST) \
		|| echo short-reset-netlist >> $(SIGNOFF_FAILED)
	$(MAKE) power-breakdown || echo power-breakdown >> $(SIGNOFF_FAILED)
	if [ -e $(SIGNOFF_FAILED) ]; then echo "failed steps:"; cat $(SIGNOFF_FAILED); exit 1; fi

# The partition's Liberty views on its sign-off run's parasitics (R13-2)
partition-liberty: stc_channel-views
	$(call signoff_liberty,stc_channel,)

# Power of the block by group, from the sign-off runs of both levels at the grade. The top's limits
# add an IR allowance to every SRAM, which the table states apart.
SRAM_ALLOWANCE_MW := $(if $(grade_suffix),3.35,3.0)

.PHONY: power-breakdown
power-breakdown:
	mkdir -p $(BUILD)/power
	python3 scripts/power_breakdown.py $(SIGNOFF_OUT)/$(call signoff_name,hayle_stc) \
		$(SIGNOFF_OUT)/$(call signoff_name,stc_channel) --allowance $(SRAM_ALLOWANCE_MW) \
		--label "$(GRADE) MHz" > $(BUILD)/power/breakdown.txt || { cat $(BUILD)/power/breakdown.txt; exit 1; }
	cat $(BUILD)/power/breakdown.txt

.PHONY: clean
clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

include ci.mk checks.mk directed.mk formal.mk
