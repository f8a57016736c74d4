# Tool commands behind the release 1.4 ECO stages of eco.mk. Each runs with BUILD set to the
# grade's ECO folder, and $(2) is the grade's base build folder.

# The router's own options for the changed nets: no timing, since the session has no Liberty, and
# antenna cures by metal bridges alone, because its default cure may add cells
ECO_ROUTE_ARGS := -no_timing -bridge_antennas

# Edit of the base's routed top, routing of the changed nets with every other net held, the
# splice of their wiring into the patched DEF, and the router's count of what the splice left
define run_eco_layout
	LEFS="$(ECO_LEFS)" ECO_START=$(2)/$(1)/final/$(1).def ECO_OUT=$(BUILD)/$(1)/eco \
		$(PNR_RUN) flow/scripts/eco_handshake.tcl > $(BUILD)/$(1)/eco/edit.log 2>&1
	LEFS="$(ECO_LEFS)" ECO_DEF=$(BUILD)/$(1)/eco/patched.def ECO_NETS=$(BUILD)/$(1)/eco/changed_nets.txt \
		ECO_OUT=$(BUILD)/$(1)/eco ECO_TOP_LAYER=$(ECO_TOP_LAYER) MIN_ROUTING_LAYER=$(ECO_MIN_LAYER) \
		ECO_ROUTE_ARGS="$(ECO_ROUTE_ARGS)" \
		$(PNR_RUN) flow/scripts/eco_route_nets.tcl > $(BUILD)/$(1)/eco/route.log 2>&1
	python3 scripts/splice_def.py $(BUILD)/$(1)/eco/patched.def $(BUILD)/$(1)/eco/routed.def \
		$(BUILD)/$(1)/eco/changed_nets.txt $(BUILD)/$(1)/eco/$(1).def > $(BUILD)/$(1)/eco/splice.log
	$(call eco_route_check,$(BUILD)/$(1)/eco/$(1).def,$(BUILD)/$(1)/eco/check)
endef

# Violations that the router finds in DEF $(1), reported in $(2).rpt with its log at $(2).log. Only a
# count of zero passes. A fault script $(3) may damage the design first.
eco_route_check = { LEFS="$(ECO_LEFS)" DEF=$(1) REPORT=$(2).rpt FAULT=$(3) $(PNR_RUN) tools/eco_route_check.tcl > $(2).log 2>&1; \
	count=$$(sed -n 's/.*Number of violations = \([0-9]*\)\..*/\1/p' $(2).log | tail -n 1); \
	echo "routing violations in $(1): $${count:-none counted}"; test "$$count" = 0; }

# The same edit on the base's synthesized netlist, with the spares that the layout edit used
define run_eco_netlist
	LEFS="$(ECO_LEFS)" LEVEL=$(1) NETLIST=$(2)/$(1)/synth/$(1).v SPARES=$(BUILD)/$(1)/eco/spares.txt \
		OUT=$(BUILD)/$(1)/synth/$(1).v \
		$(PNR_RUN) flow/scripts/eco_handshake_netlist.tcl > $(BUILD)/$(1)/synth/edit.log 2>&1
endef

# The spliced DEF through the flow's final report and GDS merge, as the base's final stage does
# from its own database, with the base's final constraints
define run_eco_final
	rm -rf $(BUILD)/$(1)/orfs
	mkdir -p $(call results,$(1))
	LEFS="$(ECO_LEFS)" IN_DEF=$(BUILD)/$(1)/eco/$(1).def OUT_ODB=$(call results,$(1))/6_1_fill.odb \
		$(PNR_RUN) flow/scripts/def_to_db.tcl > $(BUILD)/$(1)/final/read_def.log 2>&1
	cp $(2)/$(1)/final/$(1).sdc $(call results,$(1))/6_1_fill.sdc
	$(call orfs,$(1)) do-6_report do-gds > $(BUILD)/$(1)/final/flow.log 2>&1
	$(call save_stage,$(1),final,6_final,6_1_fill)
	cp $(call results,$(1))/6_final.gds $(BUILD)/$(1)/final/$(1).gds
	cp $(call results,$(1))/6_final.v $(call results,$(1))/6_final.spef $(BUILD)/$(1)/final/
	$(call run_report,$(1),final,extracted)
endef
