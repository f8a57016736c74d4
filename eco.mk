# Release 1.4's metal-only ECO of the top, which builds at commit d65ecc7 and is not part of the build

# Patched copy of the RTL, the same for both grades. The reference model does not change.
ECO_PATCH := eco/release_1_4.patch
ECO_SOURCE := build/eco/source
ECO_SOURCE_KEY := $(call key,$(ECO_PATCH) $(wildcard rtl/*.sv),eco source)

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/$(ECO_SOURCE_KEY).done
$(ECO_SOURCE)/$(ECO_SOURCE_KEY).done:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl $(ECO_SOURCE)/
	patch --no-backup-if-mismatch -d $(ECO_SOURCE) -p1 < $(ECO_PATCH)
	touch $@

# ECO stages of the top: the layout edit on the grade's routed base top, the same edit on the base's
# synthesized netlist as the equivalence reference, the finished layout and its views. They run in
# the grade's ECO folder. The partition does not change, so the ECO folder's stc_channel is a link
# to the base partition's folder, whose views the flow and the checks read from there.
BASE_BUILD := $(BUILD)
ECO_BUILD := $(BUILD)/eco
ECO_LEFS := $(filter-out %/stc_channel.lef,$(PICTURE_LEFS)) $(PARTITION_VIEWS)/stc_channel.lef
ECO_EDIT := flow/scripts/eco_handshake_edit.tcl tools/eco.mk eco.mk

# The changed nets are routed from the flow's lowest signal layer up to M5, so that V5 and every
# layer above it keep the base's masks
ECO_MIN_LAYER := $(shell sed -n 's/^export MIN_ROUTING_LAYER *= *//p' flow/hayle_stc/config.mk)
ECO_TOP_LAYER := M5

include tools/eco.mk

ECO_SDC_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(call signoff_name,hayle_stc)_eco.json"))["flow"]["sdc"]))')

KEY_hayle_stc_eco_eco := $(call key,$(ECO_EDIT) flow/scripts/eco_handshake.tcl flow/scripts/eco_route_nets.tcl \
	scripts/splice_def.py tools/eco_route_check.tcl,$(KEY_hayle_stc_final) $(ECO_TOP_LAYER))
KEY_hayle_stc_eco_synth := $(call key,$(ECO_EDIT) flow/scripts/eco_handshake_netlist.tcl,$(KEY_hayle_stc_synth) $(KEY_hayle_stc_eco_eco))
KEY_hayle_stc_eco_final := $(call key,$(ECO_EDIT) flow/scripts/def_to_db.tcl $(ECO_SDC_FILES),$(KEY_hayle_stc_eco_eco))
KEY_hayle_stc_eco_views := $(call key,$(ECO_EDIT) tools/view_hooks.tcl,$(KEY_hayle_stc_eco_final))

eco_stamp = $(ECO_BUILD)/$(1)/$(2)/$(KEY_$(1)_eco_$(2)).done

# The variables name the ECO folder only inside these recipes, never for their prerequisites
define eco_stage_rule
.PHONY: $(1)-eco-$(2)
$(1)-eco-$(2): $(call eco_stamp,$(1),$(2))
$(call eco_stamp,$(1),$(2)): private BUILD := $(ECO_BUILD)
$(call eco_stamp,$(1),$(2)): | $(3)
	rm -rf $$(BUILD)/$(1)/$(2)
	mkdir -p $$(BUILD)/$(1)/$(2)
	ln -sfn ../stc_channel $$(BUILD)/stc_channel
	$$(call $(4),$(1),$(BASE_BUILD))
	touch $$@
endef

$(eval $(call eco_stage_rule,hayle_stc,eco,$(call stamp,hayle_stc,final),run_eco_layout))
$(eval $(call eco_stage_rule,hayle_stc,synth,$(call stamp,hayle_stc,synth) $(call eco_stamp,hayle_stc,eco),run_eco_netlist))
$(eval $(call eco_stage_rule,hayle_stc,final,$(call eco_stamp,hayle_stc,eco) $(ECO_BUILD)/hayle_stc/flow.sdc,run_eco_final))
$(eval $(call eco_stage_rule,hayle_stc,views,$(call eco_stamp,hayle_stc,final),run_views))

# The ECO's flow constraints: the base's with the ECO's own additions, as its design file lists them
$(ECO_BUILD)/hayle_stc/flow.sdc: $(ECO_SDC_FILES)
	mkdir -p $(@D) && cat $^ > $@

.PHONY: eco
eco: eco-source hayle_stc-eco-synth hayle_stc-eco-views

# Hand-off views of the ECO top after its sign-off run, as the views target makes the base's: the
# Liberty views on the run's parasitics, the abstract clipped to the outline, the pin order and the
# standalone SDC of each mode and corner
.PHONY: eco-views
eco-views: private BUILD := $(ECO_BUILD)
eco-views: hayle_stc-eco-views
	$(call signoff_liberty,hayle_stc,_eco)
	awk '/^ *SIZE /{w=$$2; h=$$4} /^  OBS/{obs=1} /^  END$$/{obs=0} obs && $$1=="RECT"{$$0=sprintf("     RECT  %.3f %.3f %.3f %.3f ;", ($$2<0?0:$$2), ($$3<0?0:$$3), ($$4>w?w:$$4), ($$5>h?h:$$5))} {print}' \
		$(call results,hayle_stc)/hayle_stc.lef > $(ECO_BUILD)/hayle_stc/views/hayle_stc.lef
	$(call pin_order,hayle_stc,$(ECO_BUILD))
	scripts/standalone_sdc.sh hayle_stc $(ECO_BUILD)/hayle_stc/views $(ECO_BUILD)/hayle_stc/sdc \
		$(SIGNOFF_OUT)/$(call signoff_name,hayle_stc)_eco

# The floorplan check of the ECO top lets the spares that the ECO took drive logic
ifeq ($(CHECK_BUILD),$(ECO_BUILD))
check-floorplan-hayle_stc: export SPARE_USED = $(shell cut -d ' ' -f 1 $(ECO_BUILD)/hayle_stc/eco/spares.txt)
endif

# Sign-off of the ECO top, its hand-off views and the own checks on the ECO top. The checks read the
# partition from the base, through the link in the ECO folder, with its base sign-off run, and only
# the top takes the ECO configuration. Every step runs, and the target fails at the end if one of them
# failed.
ECO_CHECK_CONFIG := check_config=$$(call signoff_name,$$(1))$$(if $$(filter hayle_stc,$$(1)),_eco)

.PHONY: eco-signoff eco-checks
eco-signoff: eco
	status=0; \
	$(SIGNOFF) run signoff/$(call signoff_name,hayle_stc)_eco.toml -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) eco-checks || status=1; \
	exit $$status

eco-checks:
	status=0; \
	$(MAKE) eco-views || status=1; \
	$(MAKE) checks LAYOUT_STAGE=final CHECK_BUILD=$(ECO_BUILD) CHECK_CONFIG_SUFFIX=_eco '$(ECO_CHECK_CONFIG)' || status=1; \
	exit $$status

# The route check must fail on each planted fault, here the ECO's new reset net left unrouted
.PHONY: test-eco
test-eco: private BUILD := $(ECO_BUILD)
test-eco: hayle_stc-eco-eco
	mkdir -p $(ECO_BUILD)/hayle_stc/eco_faults
	for fault in tests/cases/eco_faults/*.tcl; do \
		stem=$(ECO_BUILD)/hayle_stc/eco_faults/$$(basename $$fault .tcl); \
		$(call expect_caught,$$fault,$(call eco_route_check,$(ECO_BUILD)/hayle_stc/eco/hayle_stc.def,$$stem,$$fault) > $$stem.out,$$stem.out,$$(sed -n 's/^# Expect: //p' $$fault)); \
	done

# Picture of the west end of the ECO top, with the used spares and every cell on a changed net
# framed (the router's own nets of the ECO are the wires between them)
ECO_PICTURE_AREA := 0 62 16 78

.PHONY: eco-pictures
eco-pictures: hayle_stc-eco-final
	picture=$(ECO_BUILD)/hayle_stc/final/hayle_stc_eco; \
	nets=$$(tr '\n' '|' < $(ECO_BUILD)/hayle_stc/eco/changed_nets.txt | sed 's/|$$//; s/\[/\\[/g; s/\]/\\]/g'); \
	awk -v nets="^($$nets)$$" '/^NETS/{n=1;next} /^END NETS/{n=0} n && $$1=="-" {keep = ($$2 ~ nets)} \
		n && keep { for (i = 1; i <= NF; i++) { if ($$i == "+") { keep = 0; break } \
			if ($$i == "(" && $$(i+1) != "PIN") print $$(i+1) } }' \
		$(ECO_BUILD)/hayle_stc/final/hayle_stc.def | sort -u > $$picture.txt; \
	test -s $$picture.txt; \
	QT_QPA_PLATFORM=offscreen RESOLUTION=0.008 AREA="$(ECO_PICTURE_AREA)" LEFS="$(ECO_LEFS)" \
		DEF=$(ECO_BUILD)/hayle_stc/final/hayle_stc.def CELLS=$$picture.txt BOXES=$${picture}_boxes.txt \
		PNG=$${picture}_plain.png openroad -exit -no_init -no_splash flow/scripts/save_marked_picture.tcl \
		> $${picture}_picture.log 2>&1; \
	python3 scripts/mark_cells.py $${picture}_plain.png $${picture}_boxes.txt $$picture.png
