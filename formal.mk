# Formal jobs: the release 1.3 RTL against release 1.2's with every new clock gate held open, the
# clock gate properties of the SRAM wrappers, the mutant proofs and the request handshake properties

include tools/rtl_equivalence.mk

RTL_EQUIVALENCE ?= $(BUILD)/rtl_equivalence
RTL_EQUIVALENCE_CASE := tests/cases/rtl_equivalence
RTL_EQUIVALENCE_FAULTS := $(basename $(notdir $(wildcard $(RTL_EQUIVALENCE_CASE)/faults/*.patch)))

# Release 1.2 as signed off: the RTL of its commit with the ECO patch that its make applied
RELEASE_1_2 := c67f427
RELEASE_1_2_PATCH := eco/release_1_2.patch

# RTL files of design file $(2), written to $(1)/rtl_files or to file $(3) of folder $(1)
rtl_files = python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if f.startswith("rtl/")))' \
	$(2) > $(1)/$(or $(3),rtl_files)

# Release 1.2's RTL in folder $(1)
define release_1_2_rtl
	rm -rf $(1)
	mkdir -p $(1)
	git archive $(RELEASE_1_2) rtl model designs/hayle_stc.json $(RELEASE_1_2_PATCH) | tar -x -C $(1)
	patch -s -p1 -F0 -d $(1) < $(1)/$(RELEASE_1_2_PATCH)
	$(call rtl_files,$(1),$(1)/designs/hayle_stc.json)
endef

# Release 1.3 as signed off, the RTL and constraints of its commit, in folder $(1)
RELEASE_1_3 := 8284c59

define release_1_3_rtl
	rm -rf $(1)
	mkdir -p $(1)
	git archive $(RELEASE_1_3) rtl constraints designs | tar -x -C $(1)
	$(call rtl_files,$(1),$(1)/designs/hayle_stc.json)
endef

# Release 1.3's functional constraints of the grade, in the order its design file lists them
release_1_3_sdc = cd $(1) && cat $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["flow"]["sdc"]))' \
	designs/$(call signoff_name,hayle_stc).json)

# Both references and the held netlist in folder $(1), with patch $(2) on the release 1.3 copy. The
# partitions are boxes on both sides, which proves nothing about them unless their RTL is release
# 1.2's, so the job stops if it is not. The hold opens every clock gate that the top contains, which
# holds only new gates while release 1.2's top has none of its own; the job stops if it has.
define rtl_equivalence_inputs
	$(call release_1_2_rtl,$(1)/release_1_2)
	$(call release_1_3_rtl,$(1)/release_1_3)
	$(call rtl_files,$(1)/release_1_3,$(1)/release_1_3/designs/stc_channel.json,partition_files)
	for file in $$(cat $(1)/release_1_3/partition_files); do cmp -s $(1)/release_1_3/$$file $(1)/release_1_2/$$file \
		|| { echo "$$file differs from release 1.2, so the partitions cannot stay boxes"; exit 1; }; done
	patch -s -p1 -F0 -d $(1)/release_1_3 < $(RTL_EQUIVALENCE_CASE)/hold_gates_open.patch
	$(if $(2),patch -s -p1 -F0 -d $(1)/release_1_3 < $(2))
	$(call rtl_equivalence_reference,$(1)/release_1_2,$(1)/reference_1_2)
	$(call rtl_equivalence_reference,$(1)/release_1_3,$(1)/reference_1_3)
	test "$$($(call rtl_equivalence_gates,$(1)/reference_1_2/hayle_stc.v))" -eq 0 \
		|| { echo "release 1.2's top has clock gates of its own, which the hold would change"; exit 1; }
	mkdir -p $(1)/synth
	($(call release_1_3_sdc,$(1)/release_1_3)) > $(1)/synth/flow.sdc
	$(call rtl_equivalence_synth,$(1)/release_1_3,$(1)/synth)
	echo "clock gates in the netlist: $$($(call rtl_equivalence_gates,$(1)/synth/hayle_stc.v))"
endef

# The held netlist acts as release 1.2's RTL and as release 1.3's held RTL, both proofs complete
.PHONY: rtl-equivalence test-rtl-equivalence
rtl-equivalence:
	$(call rtl_equivalence_inputs,$(RTL_EQUIVALENCE),)
	$(call rtl_equivalence_proof,$(RTL_EQUIVALENCE)/release_1_2_proof,$(RTL_EQUIVALENCE)/reference_1_2,$(RTL_EQUIVALENCE)/synth/hayle_stc.v)
	$(call equivalence_result,$(RTL_EQUIVALENCE)/release_1_2_proof,release 1.2 RTL against the held netlist)
	$(call rtl_equivalence_proof,$(RTL_EQUIVALENCE)/release_1_3_proof,$(RTL_EQUIVALENCE)/reference_1_3,$(RTL_EQUIVALENCE)/synth/hayle_stc.v)
	$(call equivalence_result,$(RTL_EQUIVALENCE)/release_1_3_proof,release 1.3 held RTL against the held netlist)

# Each fault patch on the held copy must make the release 1.2 proof find a difference at the points
# that its Expect line names; no answer is not a catch
test-rtl-equivalence: $(addprefix test-rtl-equivalence-,$(RTL_EQUIVALENCE_FAULTS))

.PHONY: $(addprefix test-rtl-equivalence-,$(RTL_EQUIVALENCE_FAULTS))
$(addprefix test-rtl-equivalence-,$(RTL_EQUIVALENCE_FAULTS)): test-rtl-equivalence-%:
	$(call rtl_equivalence_inputs,$(RTL_EQUIVALENCE)/faults/$*,$(RTL_EQUIVALENCE_CASE)/faults/$*.patch)
	$(call rtl_equivalence_proof,$(RTL_EQUIVALENCE)/faults/$*/proof,$(RTL_EQUIVALENCE)/faults/$*/reference_1_2,$(RTL_EQUIVALENCE)/faults/$*/synth/hayle_stc.v)
	$(call expect_caught,$*,$(call equivalence_result,$(RTL_EQUIVALENCE)/faults/$*/proof,$*) \
		> $(RTL_EQUIVALENCE)/faults/$*/result.txt,$(RTL_EQUIVALENCE)/faults/$*/result.txt,$$(sed -n 's/^Expect: //p' $(RTL_EQUIVALENCE_CASE)/faults/$*.patch))
	cat $(RTL_EQUIVALENCE)/faults/$*/result.txt

SRAM_GATE_PROOF ?= $(BUILD)/sram_gate_proof
SRAM_GATE_CASE := tests/cases/sram_gate_proof
SRAM_GATE_FAULTS := $(basename $(notdir $(wildcard $(SRAM_GATE_CASE)/*.patch)))
SRAM_GATE_TIMEOUT := 600
SRAM_GATE_FILES := rtl/stc_icg.sv rtl/stc_sram_128x64.sv rtl/stc_sram_256x32.sv model/cells/ICGx1_ASAP7_75t_R.sv \
	model/macros/fakeram7_128x64.sv model/macros/fakeram7_256x32.sv

# Wrappers, clock gate, models and the formal bench in folder $(1), with patch $(2) if given. The
# formal reader takes no implication or disable clause in a concurrent assertion, so each property
# "@(edge) disable iff (r) a |-> b" of the wrappers is rewritten as "@(edge) (r) || !(a) || (b)",
# which is the same property while r, a and b are expressions of one sample. A property left
# unrewritten stops the job.
define sram_gate_sources
	rm -rf $(1)
	mkdir -p $(1)
	cp --parents $(SRAM_GATE_FILES) $(1)/
	cp $(SRAM_GATE_CASE)/sram_gate.sby $(SRAM_GATE_CASE)/sram_gate_env.sv $(1)/
	$(if $(2),patch -s -p1 -F0 -d $(1) < $(2))
	sed -i -E 's/^(\s*assert property \(@\([^)]*\)) disable iff \(([^()]*)\) (.*) \|-> (.*)\)$$/\1 (\2) || !(\3) || (\4))/' $(1)/rtl/stc_sram_*.sv
	! grep -n -E '\|->|\|=>|##|disable iff' $(1)/rtl/stc_sram_*.sv
endef

# Property proof in folder $(1); every failed property is added to $(1)/checks.txt with its source
define sram_gate_run
( cd $(1) && { timeout $(SRAM_GATE_TIMEOUT) sby -f sram_gate.sby > sby.log 2>&1 && status=0 || status=$$?; }; \
	sed -n 's/.*failed assertion .* at \([^ :]*\):\([0-9]*\)\.[0-9]*-\([0-9]*\)\..*/\1 \2 \3/p' sby.log \
		| while read file first last; do \
			echo "failed: $$(sed -n "$${first},$${last}p" rtl/$$file | tr -s ' \n' ' ')"; \
		done >> checks.txt; \
	exit $$status )
endef

# The gate model that the proof and the testbench use must act as the library cell, then both
# wrappers' properties must hold
sram_gate_checks = $(call equivalence_result,$(1)/gate_model,gate model against the library cell) > $(1)/checks.txt \
	&& $(call sram_gate_run,$(1))

.PHONY: sram-gate-proof test-sram-gate-proof
sram-gate-proof:
	$(call sram_gate_sources,$(SRAM_GATE_PROOF)/wrappers,)
	$(call gate_model_proof,$(SRAM_GATE_PROOF)/wrappers/gate_model,$(SRAM_GATE_PROOF)/wrappers/model/cells/ICGx1_ASAP7_75t_R.sv)
	$(call sram_gate_checks,$(SRAM_GATE_PROOF)/wrappers) || { cat $(SRAM_GATE_PROOF)/wrappers/checks.txt; \
		tail -3 $(SRAM_GATE_PROOF)/wrappers/sby.log; exit 1; }
	cat $(SRAM_GATE_PROOF)/wrappers/checks.txt
	grep -h -E 'summary: (engine_0 .*returned|Elapsed clock)|DONE' $(SRAM_GATE_PROOF)/wrappers/sby.log | sed 's/^SBY [0-9:]* //'

# Each fault patch must make one of the checks fail as its Expect line says
test-sram-gate-proof: $(addprefix test-sram-gate-proof-,$(SRAM_GATE_FAULTS))

.PHONY: $(addprefix test-sram-gate-proof-,$(SRAM_GATE_FAULTS))
$(addprefix test-sram-gate-proof-,$(SRAM_GATE_FAULTS)): test-sram-gate-proof-%:
	$(call sram_gate_sources,$(SRAM_GATE_PROOF)/faults/$*,$(SRAM_GATE_CASE)/$*.patch)
	$(call gate_model_proof,$(SRAM_GATE_PROOF)/faults/$*/gate_model,$(SRAM_GATE_PROOF)/faults/$*/model/cells/ICGx1_ASAP7_75t_R.sv)
	$(call expect_caught,$*,$(call sram_gate_checks,$(SRAM_GATE_PROOF)/faults/$*),$(SRAM_GATE_PROOF)/faults/$*/checks.txt,$$(sed -n 's/^Expect: //p' $(SRAM_GATE_CASE)/$*.patch))
	cat $(SRAM_GATE_PROOF)/faults/$*/checks.txt

# Proofs that the top's surviving mutants change nothing at its pins (tests/cases/mutant_proofs)
include mutant_proofs.mk

# The request handshake while a reset asserts (tests/cases/handshake_reset_proof), with every register
# seeing the assertion of each reset net at its own time: proved on rtl/, and failing at each end on
# release 1.4
HANDSHAKE_RESET_PROOF ?= $(BUILD)/handshake_reset_proof
HANDSHAKE_RESET_CASE := tests/cases/handshake_reset_proof
HANDSHAKE_RESET_NAMES := $(basename $(notdir $(wildcard $(HANDSHAKE_RESET_CASE)/*.case)))
HANDSHAKE_RESET_FAULTS := $(filter-out rtl,$(HANDSHAKE_RESET_NAMES))

# Each register of the cut in folder $(2) gets its own lagged copy of the reset nets that case file
# $(1) names, and of the logic between them and the register
define reset_lag
	yosys -q -l $(2)/gates.log -p "read_rtlil $(2)/cut.il; opt_dff; opt_clean; techmap; opt_clean; write_rtlil $(2)/gates.il"
	python3 $(HANDSHAKE_RESET_CASE)/reset_lag.py $(2)/gates.il $(2)/lagged.il $$($(call property_field,$(1),Top)) \
		$$($(call property_field,$(1),Reset lag)) > $(2)/lag.txt || { cat $(2)/lag.txt; exit 1; }
endef

.PHONY: handshake-reset-proof test-handshake-reset-proof $(addprefix handshake-reset-proof-,$(HANDSHAKE_RESET_NAMES))
handshake-reset-proof: handshake-reset-proof-rtl
test-handshake-reset-proof: $(addprefix handshake-reset-proof-,$(HANDSHAKE_RESET_FAULTS))

# A bounded search gets few steps within a minute on these models, so PDR runs alone
$(addprefix handshake-reset-proof-,$(HANDSHAKE_RESET_NAMES)): PROPERTY_PROOF_STEPS = 0
$(addprefix handshake-reset-proof-,$(HANDSHAKE_RESET_NAMES)): handshake-reset-proof-%:
	$(call property_cut,$(HANDSHAKE_RESET_CASE)/$*.case,$(HANDSHAKE_RESET_PROOF)/$*)
	$(call reset_lag,$(HANDSHAKE_RESET_CASE)/$*.case,$(HANDSHAKE_RESET_PROOF)/$*)
	$(call property_model,$(HANDSHAKE_RESET_CASE)/$*.case,$(HANDSHAKE_RESET_PROOF)/$*,$(HANDSHAKE_RESET_PROOF)/$*/lagged.il,\
		read_verilog -sv -formal $(HANDSHAKE_RESET_CASE)/reset_lag.sv;)
	$(call property_proof_run,$(HANDSHAKE_RESET_PROOF)/$*,$*,$(HANDSHAKE_RESET_CASE)/$*.case)
	$(call property_expect,$(HANDSHAKE_RESET_CASE)/$*.case,$(HANDSHAKE_RESET_PROOF)/$*)

# Release 1.5's partition RTL against rtl/'s, both from zero with their resets held for the first
# cclk cycles and every functional input free after, compared at every partition pin at every step.
# Register correspondence shrinks the miter before PDR. The planted fault takes the wrong slot's
# half-cycle flag, and the same search must find the difference.
PARTITION_AREA_PROOF ?= $(BUILD)/partition_area_proof
PARTITION_AREA_CASE := tests/cases/partition_area_proof
PARTITION_AREA_SECONDS ?= 1500
partition_area_files = $(addprefix $(1)/,$(RTL_stc_channel))

# The combiners' mux registers hold the complement of the value that the multipliers read, where
# release 1.5's held the value itself. Every copy starts them from ones, the state that matches
# release 1.5's zeros, so that register correspondence can pair each with its release 1.5 twin.
# These registers have no reset and are loaded in every cycle, so any two starts agree after one.
PARTITION_COMPLEMENT_REGISTERS := w:*mux_taps_n w:*mux_weights_n

# Partition RTL under folder $(1) as module $(2) in file $(3)
define partition_area_read
	yosys -q -l $(3).log -p "read_slang --top stc_channel --single-unit --ignore-timing --ignore-assertions \
		$(call partition_area_files,$(1)) $(wildcard model/cells/*.sv); \
		hierarchy -top stc_channel; proc; flatten; opt_clean; \
		setundef -init -one $(PARTITION_COMPLEMENT_REGISTERS) %ci1; rename stc_channel $(2); write_rtlil $(3)"
endef

# Miter of the release 1.5 partition and the partition under folder $(2), in folder $(1)
define partition_area_model
	rm -rf $(1)
	$(call property_base,$(1)/release_1_5,release_1_5)
	$(call partition_area_read,$(1)/release_1_5,gold,$(1)/gold.il)
	$(call partition_area_read,$(2),gate,$(1)/gate.il)
	yosys -q -l $(1)/miter.log -p "read_rtlil $(1)/gold.il; read_rtlil $(1)/gate.il; \
		miter -equiv -flatten -make_outputs -ignore_gold_x gold gate miter; hierarchy -top miter; write_rtlil $(1)/miter.il"
	yosys -q -l $(1)/model.log -p "read_rtlil $(1)/miter.il; read_verilog -sv -formal $(PARTITION_AREA_CASE)/harness.sv; \
		hierarchy -top harness; proc; flatten; setundef -undriven -zero; clk2fflogic; opt_clean; \
		setundef -init -zero; opt -fast; techmap; opt -fast; dffunmap; aigmap; write_aiger -zinit $(1)/model.aig"
endef

.PHONY: partition-area-proof test-partition-area-proof
partition-area-proof:
	$(call partition_area_model,$(PARTITION_AREA_PROOF)/rtl,.)
	cd $(PARTITION_AREA_PROOF)/rtl && timeout $(PARTITION_AREA_SECONDS) yosys-abc \
		-c "read_aiger model.aig; scleanup; scorr; print_stats; pdr -T $(PARTITION_AREA_SECONDS)" > proof.log 2>&1 \
		|| { tail -n 5 $(PARTITION_AREA_PROOF)/rtl/proof.log; echo "partition area proof: no answer"; exit 1; }
	grep -q '^Property proved' $(PARTITION_AREA_PROOF)/rtl/proof.log \
		|| { tail -n 5 $(PARTITION_AREA_PROOF)/rtl/proof.log; echo "partition area proof: not proved"; exit 1; }
	echo "partition area proof: rtl/ equal to release 1.5 at the partition pins ($$(grep -o 'Time = *[0-9.]* sec' $(PARTITION_AREA_PROOF)/rtl/proof.log | tail -n 1))"

test-partition-area-proof:
	rm -rf $(PARTITION_AREA_PROOF)/planted && mkdir -p $(PARTITION_AREA_PROOF)/planted && cp -r rtl $(PARTITION_AREA_PROOF)/planted/
	patch -s -p1 -F0 -d $(PARTITION_AREA_PROOF)/planted < $(PARTITION_AREA_CASE)/wrong_half_cycle_flag.patch
	$(call partition_area_model,$(PARTITION_AREA_PROOF)/planted_proof,$(PARTITION_AREA_PROOF)/planted)
	cd $(PARTITION_AREA_PROOF)/planted_proof && timeout $(PARTITION_AREA_SECONDS) yosys-abc \
		-c "read_aiger model.aig; scleanup; scorr; pdr -T $(PARTITION_AREA_SECONDS)" > search.log 2>&1 || true
	$(call expect_caught,wrong_half_cycle_flag,! grep -q 'was asserted in frame' $(PARTITION_AREA_PROOF)/planted_proof/search.log,$(PARTITION_AREA_PROOF)/planted_proof/search.log,was asserted in frame)
	grep -m 1 'was asserted in frame' $(PARTITION_AREA_PROOF)/planted_proof/search.log

# Surviving mutants of the partition's own draw, each against rtl/ at the partition's pins, from
# zero with both resets held first and every functional input free after. Register correspondence
# first, as for the top's mutants, then a bounded search and PDR. A case's Compare line
# may mask each lane's lane_phase bit 3 by its bit 2, as the top reads it. Its Inputs line may hold
# the lane clocks and resets to the interface page, and its Correspondence line may give the
# induction depth of the register correspondence. A case passes when the result is its Expect
# line; no answer passes neither.
PARTITION_MUTANT_PROOF ?= $(BUILD)/partition_mutant_proofs
PARTITION_MUTANT_CASE := tests/cases/partition_mutant_proofs
PARTITION_MUTANT_NAMES := $(basename $(notdir $(wildcard $(PARTITION_MUTANT_CASE)/*.patch)))

.PHONY: partition-mutant-proofs $(addprefix partition-mutant-proof-,$(PARTITION_MUTANT_NAMES))
partition-mutant-proofs: $(addprefix partition-mutant-proof-,$(PARTITION_MUTANT_NAMES))

$(addprefix partition-mutant-proof-,$(PARTITION_MUTANT_NAMES)): partition-mutant-proof-%:
	rm -rf $(PARTITION_MUTANT_PROOF)/$* && mkdir -p $(PARTITION_MUTANT_PROOF)/$*/design
	cp -r rtl $(PARTITION_MUTANT_PROOF)/$*/design/
	patch -s -p1 -F0 -d $(PARTITION_MUTANT_PROOF)/$*/design < $(PARTITION_MUTANT_CASE)/$*.patch
	$(call partition_area_read,.,gold,$(PARTITION_MUTANT_PROOF)/$*/gold.il)
	$(call partition_area_read,$(PARTITION_MUTANT_PROOF)/$*/design,gate,$(PARTITION_MUTANT_PROOF)/$*/gate.il)
	masked=$$(grep -q '^Compare: masked' $(PARTITION_MUTANT_CASE)/$*.patch && echo 1 || echo 0); \
	rules=$$(grep -q '^Inputs: interface rules' $(PARTITION_MUTANT_CASE)/$*.patch && echo 1 || echo 0); \
	yosys -q -l $(PARTITION_MUTANT_PROOF)/$*/model.log -p "read_rtlil $(PARTITION_MUTANT_PROOF)/$*/gold.il; \
		read_rtlil $(PARTITION_MUTANT_PROOF)/$*/gate.il; read_verilog -sv -formal $(PARTITION_MUTANT_CASE)/harness.sv; \
		chparam -set MASKED $$masked -set INTERFACE_RULES $$rules harness; hierarchy -top harness; proc; flatten; \
		setundef -undriven -zero; clk2fflogic; opt_clean; setundef -init -zero; opt -fast; techmap; opt -fast; dffunmap; aigmap; \
		write_aiger -zinit $(PARTITION_MUTANT_PROOF)/$*/model.aig"
	frames=$$(sed -n 's/^Correspondence: \([0-9]*\) frames.*/\1/p' $(PARTITION_MUTANT_CASE)/$*.patch); \
	cd $(PARTITION_MUTANT_PROOF)/$* && timeout $(PARTITION_AREA_SECONDS) yosys-abc \
		-c "read_aiger model.aig; scleanup; scorr -F $${frames:-1}; print_stats; write_aiger reduced.aig" > reduce.log 2>&1
	cd $(PARTITION_MUTANT_PROOF)/$* && if [ "$$(head -n 1 reduced.aig | cut -d' ' -f4)" = 0 ] \
		&& [ "$$(sed -n 2p reduced.aig)" = 0 ]; then echo "$*: equal, proved by register correspondence" > result.txt; \
	else timeout 660 yosys-abc -c "read_aiger reduced.aig; bmc3 -F 200 -T 600 -v" > search.log 2>&1 || true; fi
	cd $(PARTITION_MUTANT_PROOF)/$* && if [ -s result.txt ]; then :; elif grep -q 'was asserted in frame' search.log; then \
		echo "$*: differs in step $$(grep -o 'frame [0-9]*' search.log | head -n 1 | cut -d' ' -f2)" > result.txt; \
	else timeout $(PARTITION_AREA_SECONDS) yosys-abc -c "read_aiger reduced.aig; pdr -T $(PARTITION_AREA_SECONDS)" \
		> proof.log 2>&1 || true; \
		if grep -q '^Property proved' proof.log; then echo "$*: equal, proved by PDR" > result.txt; \
		elif grep -q 'was asserted in frame' proof.log; then echo "$*: differs in step $$(grep -o 'frame [0-9]*' proof.log | head -n 1 | cut -d' ' -f2)" > result.txt; \
		else echo "$*: no answer" > result.txt; fi; fi
	cat $(PARTITION_MUTANT_PROOF)/$*/result.txt
	expected="$$(sed -n 's/^Expect: //p' $(PARTITION_MUTANT_CASE)/$*.patch)"; \
		grep -q ": $$expected" $(PARTITION_MUTANT_PROOF)/$*/result.txt || { echo "$*: expected $$expected"; exit 1; }
