# Directed rounding and saturation case of release 1.2, on the patched RTL, the ECO netlists and,
# as its planted fault, the released RTL

include tools/directed.mk

DIRECTED ?= $(BUILD)/checks/directed
DIRECTED_CASE := tests/cases/round_saturate
DIRECTED_PERIOD := $(shell python3 -c 'import json; print(json.load(open("designs/$(call signoff_name,stc_channel).json"))["clocks"][0]["period_ns"])')

# ECO netlists of the grade
DIRECTED_PARTITION_NETLIST ?= $(BUILD)/eco/stc_channel/final/6_final.v
DIRECTED_TOP_NETLIST ?= $(BUILD)/eco/hayle_stc/final/6_final.v

# A run passes when the bench ends with BENCH PASS and printed no failure
directed_passed = grep -q '^BENCH PASS$$' $(1) && ! grep -q '^BENCH FAIL' $(1)

# Bench $(1) on design $(2), log $(3)
define directed_case
	$(call run_directed,$(1),$(2),$(DIRECTED_PERIOD),$(3)) || { tail -n 5 $(3); exit 1; }
	$(call directed_passed,$(3)) || { grep -m 12 -E '^(BENCH FAIL|wrong outputs)' $(3); exit 1; }
	grep -h -E '^(checked|wrong outputs|BENCH PASS)' $(3)
endef

.PHONY: directed directed-fault directed-netlist directed-netlist-fault

# Patched RTL, partition and top
directed: eco-source
	rm -rf $(DIRECTED)/rtl
	mkdir -p $(DIRECTED)/rtl
	$(call directed_case,partition,$(call directed_rtl,$(ECO_SOURCE)/rtl),$(DIRECTED)/rtl/partition.log)
	$(call directed_case,top,$(call directed_rtl,$(ECO_SOURCE)/rtl),$(DIRECTED)/rtl/top.log)

# ECO netlists of the grade, the top with the patched partition RTL in its four places
directed-netlist: eco-source $(CELL_MODELS)
	rm -rf $(DIRECTED)/netlist
	mkdir -p $(DIRECTED)/netlist
	test -f $(DIRECTED_PARTITION_NETLIST) || { echo "no partition netlist at $(DIRECTED_PARTITION_NETLIST)"; exit 1; }
	test -f $(DIRECTED_TOP_NETLIST) || { echo "no top netlist at $(DIRECTED_TOP_NETLIST)"; exit 1; }
	$(call directed_case,partition,$(call directed_partition_netlist,$(DIRECTED_PARTITION_NETLIST)),$(DIRECTED)/netlist/partition.log)
	$(call directed_case,top,$(call directed_top_netlist,$(DIRECTED_TOP_NETLIST),$(ECO_SOURCE)/rtl),$(DIRECTED)/netlist/top.log)

# The released rounding must fail on ties and on -128, and the released top on its ID
DIRECTED_ROUNDING_MISS := ^wrong outputs: [1-9][0-9]* ties, [1-9][0-9]* at -128
DIRECTED_ID_MISS := ^BENCH FAIL .*ID after reset reads 53544301

define directed_fault
	$(call expect_caught,$(1),$(call run_directed,$(2),$(3),$(DIRECTED_PERIOD),$(4)) && $(call directed_passed,$(4)),$(4),$(5))
endef

directed-fault:
	rm -rf $(DIRECTED)/fault
	mkdir -p $(DIRECTED)/fault
	$(call directed_fault,released_rounding,partition,$(call directed_rtl,rtl),$(DIRECTED)/fault/partition.log,$(DIRECTED_ROUNDING_MISS))
	$(call directed_fault,released_id,top,$(call directed_rtl,rtl),$(DIRECTED)/fault/top.log,$(DIRECTED_ID_MISS))

# The same on the released netlists of the grade, which shows that the netlist runs read the netlist
directed-netlist-fault: eco-source $(CELL_MODELS)
	rm -rf $(DIRECTED)/netlist_fault
	mkdir -p $(DIRECTED)/netlist_fault
	$(call directed_fault,released_partition_netlist,partition,$(call directed_partition_netlist,$(BUILD)/stc_channel/final/6_final.v),$(DIRECTED)/netlist_fault/partition.log,$(DIRECTED_ROUNDING_MISS))
	$(call directed_fault,released_top_netlist,top,$(call directed_top_netlist,$(BUILD)/hayle_stc/final/6_final.v,$(ECO_SOURCE)/rtl),$(DIRECTED)/netlist_fault/top.log,$(DIRECTED_ID_MISS))
