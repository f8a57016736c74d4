# Release 1.2: the rounding and saturation change as an ECO on the released layouts of the grade

# Patched copy of the released RTL and model, the same for both grades
ECO_PATCH := eco/release_1_2.patch
ECO_SOURCE := build/eco/source
ECO_SOURCE_KEY := $(call key,$(ECO_PATCH) $(wildcard rtl/*.sv) model/stc_model_pkg.sv,eco source)

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/$(ECO_SOURCE_KEY).done
$(ECO_SOURCE)/$(ECO_SOURCE_KEY).done:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/model
	cp -r rtl $(ECO_SOURCE)/
	cp model/stc_model_pkg.sv $(ECO_SOURCE)/model/
	patch --no-backup-if-mismatch -d $(ECO_SOURCE) -p1 < $(ECO_PATCH)
	touch $@

# ECO stages of each level: the edited synthesized netlist, the edited layout, the finished
# layout and its views. They run in the grade's ECO folder, from the released build of the grade.
RELEASED_BUILD := $(BUILD)
ECO_BUILD := $(BUILD)/eco
ECO_LEFS := $(filter-out %/stc_channel.lef,$(PICTURE_LEFS)) $(PARTITION_VIEWS)/stc_channel.lef
ECO_EDIT := flow/scripts/eco_rounding_edit.tcl tools/eco.mk

include tools/eco.mk

KEY_stc_channel_eco_synth := $(call key,$(ECO_EDIT) flow/scripts/eco_rounding_netlist.tcl,$(KEY_stc_channel_synth))
KEY_hayle_stc_eco_synth := $(call key,$(ECO_EDIT) flow/scripts/eco_rounding_netlist.tcl,$(KEY_hayle_stc_synth) $(KEY_stc_channel_views))
KEY_stc_channel_eco_eco := $(call key,$(ECO_EDIT) flow/scripts/eco_rounding.tcl,$(KEY_stc_channel_final))
KEY_stc_channel_eco_final := $(call key,$(ECO_EDIT),$(KEY_stc_channel_eco_eco))
KEY_stc_channel_eco_views := $(call key,$(ECO_EDIT) tools/view_hooks.tcl,$(KEY_stc_channel_eco_final))
KEY_hayle_stc_eco_eco := $(call key,$(ECO_EDIT) flow/scripts/eco_rounding.tcl,$(KEY_hayle_stc_final) $(KEY_stc_channel_eco_views))
KEY_hayle_stc_eco_final := $(call key,$(ECO_EDIT),$(KEY_hayle_stc_eco_eco))
KEY_hayle_stc_eco_views := $(call key,$(ECO_EDIT) tools/view_hooks.tcl,$(KEY_hayle_stc_eco_final))

eco_stamp = $(ECO_BUILD)/$(1)/$(2)/$(KEY_$(1)_eco_$(2)).done

# The variables name the ECO folder only inside these recipes, never for their prerequisites
define eco_stage_rule
.PHONY: $(1)-eco-$(2)
$(1)-eco-$(2): $(call eco_stamp,$(1),$(2))
$(call eco_stamp,$(1),$(2)): private BUILD := $(ECO_BUILD)
$(call eco_stamp,$(1),$(2)): private PARTITION_VIEWS := $(ECO_BUILD)/stc_channel/views
$(call eco_stamp,$(1),$(2)): | $(3)
	rm -rf $$(BUILD)/$(1)/$(2)
	mkdir -p $$(BUILD)/$(1)/$(2)
	$$(call $(4),$(1),$(RELEASED_BUILD))
	touch $$@
endef

$(eval $(call eco_stage_rule,stc_channel,synth,$(call stamp,stc_channel,synth),run_eco_netlist))
$(eval $(call eco_stage_rule,hayle_stc,synth,$(call stamp,hayle_stc,synth) $(call stamp,stc_channel,views),run_eco_netlist))
$(eval $(call eco_stage_rule,stc_channel,eco,$(call stamp,stc_channel,final),run_eco_layout))
$(eval $(call eco_stage_rule,hayle_stc,eco,$(call stamp,hayle_stc,final) $(call eco_stamp,stc_channel,views),run_eco_layout))
$(foreach level,$(LEVELS),$(eval $(call eco_stage_rule,$(level),final,$(call eco_stamp,$(level),eco),run_final)))
$(foreach level,$(LEVELS),$(eval $(call eco_stage_rule,$(level),views,$(call eco_stamp,$(level),final),run_views)))

# The views of release 1.2 time the inputs of a gate that share a net one at a time, as sign-off
# does (tools/view_hooks.tcl)
$(foreach level,$(LEVELS),$(eval $(call eco_stamp,$(level),views): private orfs = $$(view_orfs)))

.PHONY: eco
eco: eco-source $(foreach level,$(LEVELS),$(level)-eco-synth $(level)-eco-views)

# Hand-off views of the ECO layouts, after their sign-off runs
.PHONY: eco-views
eco-views: $(foreach level,$(LEVELS),$(level)-eco-views)
	$(call hand_off_views,$(ECO_BUILD),_eco)

# Sign-off of the ECO configurations, the own checks on the ECO layouts and the directed case on
# the ECO netlists. Every step runs, and the target fails at the end if one of them failed.
.PHONY: eco-signoff
eco-signoff: eco eco-cones
	status=0; \
	$(SIGNOFF) run signoff/$(call signoff_name,stc_channel)_eco.toml -j $(SIGNOFF_CORES) || status=1; \
	$(SIGNOFF) run signoff/$(call signoff_name,hayle_stc)_eco.toml -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) eco-views || status=1; \
	$(MAKE) checks LAYOUT_STAGE=final CHECK_BUILD=$(ECO_BUILD) CHECK_CONFIG_SUFFIX=_eco || status=1; \
	$(MAKE) directed-netlist DIRECTED=$(ECO_BUILD)/checks/directed || status=1; \
	exit $$status

# Pictures of the ECO layouts with every cell that the released layout lacks framed, fillers and
# decaps aside
eco_new_cells = comm -13 <(awk '/^COMPONENTS/{c=1;next} /^END COMPONENTS/{c=0} c && $$1=="-" && $$3 !~ /^(FILLER|DECAP)/ {print $$2}' $(1) | sort) \
	<(awk '/^COMPONENTS/{c=1;next} /^END COMPONENTS/{c=0} c && $$1=="-" && $$3 !~ /^(FILLER|DECAP)/ {print $$2}' $(2) | sort)

.PHONY: eco-pictures
eco-pictures: $(foreach level,$(LEVELS),$(level)-eco-final)
	for level in $(LEVELS); do \
		picture=$(ECO_BUILD)/$$level/final/$$level; \
		$(call eco_new_cells,$(RELEASED_BUILD)/$$level/final/$$level.def,$$picture.def) > $${picture}_new_cells.txt; \
		QT_QPA_PLATFORM=offscreen RESOLUTION=$$([ $$level = hayle_stc ] && echo 0.1 || echo 0.05) \
			LEFS="$(filter-out %/stc_channel.lef,$(PICTURE_LEFS)) $(ECO_BUILD)/stc_channel/views/stc_channel.lef" \
			DEF=$$picture.def CELLS=$${picture}_new_cells.txt BOXES=$${picture}_new_boxes.txt PNG=$${picture}_plain.png \
			openroad -exit -no_init -no_splash flow/scripts/save_eco_picture.tcl > $${picture}_picture.log 2>&1; \
		python3 scripts/mark_cells.py $${picture}_plain.png $${picture}_new_boxes.txt $${picture}_eco.png; \
	done

# The patched RTL synthesized again with the released script, and its product cones compared with
# the released synthesized netlist. The layout's reference is the released netlist with the edit,
# because the new synthesis maps the product cones differently. A difference is the result; only
# a comparison that can't run fails.
eco_patched_rtl = $(filter $(ECO_SOURCE)/rtl/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(call signoff_name,$(1))_eco.json"))["files"]))'))

.PHONY: eco-cones
eco-cones: private BUILD := $(ECO_BUILD)
eco-cones: eco-source $(call stamp,stc_channel,synth) $(call stamp,hayle_stc,synth)
	for level in $(LEVELS); do \
		rm -rf $(BUILD)/$$level/resynth && mkdir -p $(BUILD)/$$level/resynth; \
	done
	$(call run_eco_resynth,stc_channel,$(RELEASED_BUILD),$(call eco_patched_rtl,stc_channel))
	$(call run_eco_resynth,hayle_stc,$(RELEASED_BUILD),$(call eco_patched_rtl,hayle_stc))
	for level in $(LEVELS); do \
		status=0; \
		python3 scripts/compare_cones.py $(RELEASED_BUILD)/$$level/synth/$$level.v $(BUILD)/$$level/resynth/$$level.v \
			> $(BUILD)/$$level/resynth/cones.txt || status=$$?; \
		if [ $$status -gt 1 ]; then tail -n 3 $(BUILD)/$$level/resynth/cones.txt; exit 1; fi; \
		echo "$$level: $$(tail -n 1 $(BUILD)/$$level/resynth/cones.txt)"; \
	done
