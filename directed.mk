# Directed rounding and saturation case on the RTL and on both levels' routed netlists, with release
# 1.1's rounding and ID as its planted faults

include tools/directed.mk

DIRECTED ?= $(BUILD)/checks/directed
DIRECTED_CASE := tests/cases/round_saturate
DIRECTED_PERIOD := $(shell python3 -c 'import json; print(json.load(open("designs/$(call signoff_name,stc_channel).json"))["clocks"][0]["period_ns"])')

# Routed netlists of the grade. The top's run takes the partition's netlist in its four places.
DIRECTED_PARTITION_NETLIST ?= $(BUILD)/stc_channel/final/6_final.v
DIRECTED_TOP_NETLIST ?= $(BUILD)/hayle_stc/final/6_final.v

# A run passes when the bench ends with BENCH PASS and printed no failure
directed_passed = grep -q '^BENCH PASS$$' $(1) && ! grep -q '^BENCH FAIL' $(1)

# Bench $(1) on design $(2), log $(3)
define directed_case
	$(call run_directed,$(1),$(2),$(DIRECTED_PERIOD),$(3)) || { tail -n 5 $(3); exit 1; }
	$(call directed_passed,$(3)) || { grep -m 8 '^BENCH FAIL at' $(3); grep -E '^(checked|wrong outputs|partition|BENCH FAIL:)' $(3); exit 1; }
	grep -h -E '^(checked|wrong outputs|partition|BENCH PASS)' $(3)
endef

.PHONY: directed directed-fault directed-netlist directed-netlist-fault

directed:
	rm -rf $(DIRECTED)/rtl
	mkdir -p $(DIRECTED)/rtl
	$(call directed_case,partition,$(call directed_rtl,rtl),$(DIRECTED)/rtl/partition.log)
	$(call directed_case,top,$(call directed_rtl,rtl),$(DIRECTED)/rtl/top.log)

directed-netlist: $(CELL_MODELS)
	rm -rf $(DIRECTED)/netlist
	mkdir -p $(DIRECTED)/netlist
	test -f $(DIRECTED_PARTITION_NETLIST) || { echo "no partition netlist at $(DIRECTED_PARTITION_NETLIST)"; exit 1; }
	test -f $(DIRECTED_TOP_NETLIST) || { echo "no top netlist at $(DIRECTED_TOP_NETLIST)"; exit 1; }
	$(call directed_case,partition,$(call directed_partition_netlist,$(DIRECTED_PARTITION_NETLIST)),$(DIRECTED)/netlist/partition.log)
	$(call directed_case,top,$(call directed_top_netlist,$(DIRECTED_TOP_NETLIST),$(DIRECTED_PARTITION_NETLIST)),$(DIRECTED)/netlist/top.log)

# Release 1.1's rounding must give wrong ties and outputs of -128, at the top in every partition, and
# release 1.1's ID must fail the top bench
DIRECTED_ROUNDING_MISS := ^wrong outputs: [1-9][0-9]* ties, [1-9][0-9]* at -128
DIRECTED_ID_MISS := ^BENCH FAIL .*ID after reset reads 53544301
DIRECTED_OUTPUT_MISS := ^partition [0-3]: [0-9]+ outputs checked, [1-9][0-9]* wrong$$

# Fault $(1): bench $(2) on design $(3), log $(4), must fail with a line that matches $(5)
define directed_fault
	$(call expect_caught,$(1),$(call run_directed,$(2),$(3),$(DIRECTED_PERIOD),$(4)) && $(call directed_passed,$(4)),$(4),$(5))
endef

# Partitions whose count of wrong outputs in log $(1) is above zero, as a list such as "0 1 2 3"
directed_wrong_partitions = $$(sed -n 's/^partition \([0-3]\): [0-9]* outputs checked, [1-9][0-9]* wrong$$/\1/p' $(1) | xargs)

# Fault $(1) in log $(2) must show wrong outputs in partitions $(3) and no other
define directed_fault_partitions
	test "$(call directed_wrong_partitions,$(2))" = "$(3)" \
		|| { echo "fault $(1): wrong outputs in partitions '$(call directed_wrong_partitions,$(2))', expected '$(3)'"; exit 1; }
	echo "fault $(1): wrong outputs where expected (partitions $(3))"
endef

# Copy of rtl/ under folder $(1) with patch $(2), which must apply exactly
define directed_patched
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl $(1)/rtl
	patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d $(1) -i $(CURDIR)/$(2) > $(1)/patch.log \
		|| { cat $(1)/patch.log; exit 1; }
endef

directed-fault:
	rm -rf $(DIRECTED)/fault
	$(call directed_patched,$(DIRECTED)/fault/rounding,$(DIRECTED_CASE)/released_1_1_rounding.patch)
	$(call directed_fault,released_rounding_partition,partition,$(call directed_rtl,$(DIRECTED)/fault/rounding/rtl),$(DIRECTED)/fault/rounding/partition.log,$(DIRECTED_ROUNDING_MISS))
	$(call directed_fault,released_rounding_top,top,$(call directed_rtl,$(DIRECTED)/fault/rounding/rtl),$(DIRECTED)/fault/rounding/top.log,$(DIRECTED_ROUNDING_MISS))
	$(call directed_fault_partitions,released_rounding_top,$(DIRECTED)/fault/rounding/top.log,0 1 2 3)
	$(call directed_patched,$(DIRECTED)/fault/id,$(DIRECTED_CASE)/released_1_1_id.patch)
	$(call directed_fault,released_id,top,$(call directed_rtl,$(DIRECTED)/fault/id/rtl),$(DIRECTED)/fault/id/top.log,$(DIRECTED_ID_MISS))

# Copies of the same netlists in which two output bits trade places: on the partition's own pins,
# and at the top only on partition 3's pins. Each run must fail, which shows that the netlist runs
# read both netlists and that the top bench checks partition 3 alone. A third copy loses the carry
# out of bit 0 of combiner 0's total, which only the carry set can show.
directed-netlist-fault: $(CELL_MODELS)
	rm -rf $(DIRECTED)/netlist_fault
	mkdir -p $(DIRECTED)/netlist_fault
	$(DIRECTED_CASE)/carry_lost.py $(DIRECTED_PARTITION_NETLIST) $(DIRECTED)/netlist_fault/carry_lost.v
	$(call directed_fault,carry_lost,partition,$(call directed_partition_netlist,$(DIRECTED)/netlist_fault/carry_lost.v),$(DIRECTED)/netlist_fault/carry_lost.log,$(DIRECTED_OUTPUT_MISS))
	$(DIRECTED_CASE)/swap_output_bits.sh stc_channel $(DIRECTED_PARTITION_NETLIST) $(DIRECTED)/netlist_fault/stc_channel.v
	$(DIRECTED_CASE)/swap_output_bits.sh hayle_stc $(DIRECTED_TOP_NETLIST) $(DIRECTED)/netlist_fault/hayle_stc.v
	$(call directed_fault,swapped_partition_pins,partition,$(call directed_partition_netlist,$(DIRECTED)/netlist_fault/stc_channel.v),$(DIRECTED)/netlist_fault/partition.log,$(DIRECTED_OUTPUT_MISS))
	$(call directed_fault,swapped_partition_pins_top,top,$(call directed_top_netlist,$(DIRECTED_TOP_NETLIST),$(DIRECTED)/netlist_fault/stc_channel.v),$(DIRECTED)/netlist_fault/partition_top.log,$(DIRECTED_OUTPUT_MISS))
	$(call directed_fault_partitions,swapped_partition_pins_top,$(DIRECTED)/netlist_fault/partition_top.log,0 1 2 3)
	$(call directed_fault,swapped_top_pins,top,$(call directed_top_netlist,$(DIRECTED)/netlist_fault/hayle_stc.v,$(DIRECTED_PARTITION_NETLIST)),$(DIRECTED)/netlist_fault/top.log,$(DIRECTED_OUTPUT_MISS))
	$(call directed_fault_partitions,swapped_top_pins,$(DIRECTED)/netlist_fault/top.log,3)
