# Directed cases on the RTL and on both levels' routed netlists: rounding and saturation, with release
# 1.1's rounding and ID as its planted faults, and the short core reset, with release 1.3's handshake
# reset as its planted fault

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

# Short core reset case. rtl/ must pass it, and its planted fault, a copy of rtl/ with release 1.3's
# handshake reset, must fail it with requests run after their reset and run twice. The netlist runs
# take the routed netlists that the two variables name, a top and the partition in its four places,
# and give each pulse start one kind of request in turn to stay short.
SHORT_RESET_CASE := tests/cases/short_reset
SHORT_RESET ?= build/short_reset$(if $(grade_suffix),/$(GRADE))
SHORT_RESET_FAULT_PATCH := $(SHORT_RESET_CASE)/ack_cleared.patch

SHORT_RESET_LATE := ^requests run after the end of a reset that followed them: [1-9]
SHORT_RESET_TWICE := ^requests run more than once: [1-9]
SHORT_RESET_SUMMARY := ^(crst_n|prst_n|SRAM requests|macro accesses|requests run|CAP_CTRL writes|BENCH (PASS|FAIL:))

# Design $(1), log $(2), more plusargs $(3): the case must pass
define short_reset_case
	$(call run_short_reset,$(1),$(2),$(3)) || { tail -n 5 $(2); exit 1; }
	$(call directed_passed,$(2)) || { grep -m 8 '^BENCH FAIL at' $(2); grep -E '$(SHORT_RESET_SUMMARY)' $(2); exit 1; }
	grep -h -E '$(SHORT_RESET_SUMMARY)' $(2)
endef

# Fault $(1) on design $(2), log $(3), more plusargs $(4): the case must fail with requests run late
# and twice
define short_reset_fault
	$(call expect_caught,$(1),$(call run_short_reset,$(2),$(3),$(4)) && $(call directed_passed,$(3)),$(3),$(SHORT_RESET_LATE))
	grep -Eq '$(SHORT_RESET_TWICE)' $(3) || { echo "fault $(1): NOT caught, no request run twice in $(3)"; exit 1; }
	grep -m 4 '^BENCH FAIL at' $(3)
	grep -h -E '$(SHORT_RESET_SUMMARY)' $(3)
endef

define short_reset_netlists
	test -n "$(SHORT_RESET_TOP_NETLIST)" -a -n "$(SHORT_RESET_PARTITION_NETLIST)" \
		|| { echo "give SHORT_RESET_TOP_NETLIST and SHORT_RESET_PARTITION_NETLIST"; exit 1; }
	test -f $(SHORT_RESET_TOP_NETLIST) || { echo "no top netlist at $(SHORT_RESET_TOP_NETLIST)"; exit 1; }
	test -f $(SHORT_RESET_PARTITION_NETLIST) || { echo "no partition netlist at $(SHORT_RESET_PARTITION_NETLIST)"; exit 1; }
endef

.PHONY: short-reset short-reset-fault short-reset-netlist short-reset-netlist-fault

short-reset:
	rm -rf $(SHORT_RESET)/rtl
	mkdir -p $(SHORT_RESET)/rtl
	$(call short_reset_case,$(call directed_rtl,rtl),$(SHORT_RESET)/rtl/sim.log,)

short-reset-fault:
	$(call directed_patched,$(SHORT_RESET)/ack_cleared,$(SHORT_RESET_FAULT_PATCH))
	$(call short_reset_fault,ack_cleared,$(call directed_rtl,$(SHORT_RESET)/ack_cleared/rtl),$(SHORT_RESET)/ack_cleared/sim.log,)

short-reset-netlist: $(CELL_MODELS)
	$(call short_reset_netlists)
	rm -rf $(SHORT_RESET)/netlist
	mkdir -p $(SHORT_RESET)/netlist
	$(call short_reset_case,$(call directed_top_netlist,$(SHORT_RESET_TOP_NETLIST),$(SHORT_RESET_PARTITION_NETLIST)),$(SHORT_RESET)/netlist/sim.log,+rotate_kinds)

# The same run on netlists that must fail it, such as release 1.4's base netlists, which carry
# release 1.3's RTL
short-reset-netlist-fault: $(CELL_MODELS)
	$(call short_reset_netlists)
	rm -rf $(SHORT_RESET)/netlist_fault
	mkdir -p $(SHORT_RESET)/netlist_fault
	$(call short_reset_fault,released_netlists,$(call directed_top_netlist,$(SHORT_RESET_TOP_NETLIST),$(SHORT_RESET_PARTITION_NETLIST)),$(SHORT_RESET)/netlist_fault/sim.log,+rotate_kinds)
