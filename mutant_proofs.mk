# Proofs that the top's surviving mutants change nothing at its pins, each with a planted change that
# must show a difference (tests/cases/mutant_proofs)

MUTANT_PROOFS ?= $(BUILD)/mutant_proofs
MUTANT_PROOF_CASE := tests/cases/mutant_proofs
MUTANT_PROOF_NAMES := $(basename $(notdir $(wildcard $(MUTANT_PROOF_CASE)/*.patch)))
MUTANT_PROOF_SECONDS ?= 3600
MUTANT_PROOF_STEPS ?= 200
MUTANT_PROOF_CELLS := $(wildcard model/cells/*.sv)

# Header field $(2) of case $(1)
case_field = sed -n 's/^$(2): //p' $(MUTANT_PROOF_CASE)/$(1).patch

# Selection of the nets that case $(1) compares, as Yosys wire patterns
case_nets = $(call case_field,$(1),Compare) | cut -d' ' -f2- | tr ' &' '\n\n' | sort -u \
	| sed 's/[][]/?/g; s/^/w:/' | tr '\n' ' '

# RTL folder $(1) read as flat module $(2) into $(3): the instances that case $(4) cuts and every macro
# become pins, and the nets that it compares become outputs
define mutant_proof_read
	cut="$$(for instance in $$($(call case_field,$(4),Cut)); do printf 'hayle_stc/%s ' $$instance; done)"; \
	nets="$$($(call case_nets,$(4)))"; \
	yosys -q -l $(3).log -p "read_verilog -sv -lib $(MUTANT_PROOF_CASE)/macro_boxes.v; \
		read_slang --top hayle_stc --single-unit --ignore-timing --ignore-assertions --best-effort-hierarchy \
			-I$(1)/rtl $(addprefix $(1)/,$(RTL_hayle_stc)) $(MUTANT_PROOF_CELLS); \
		hierarchy -top hayle_stc; proc; expose -evert $$cut; flatten; opt_clean; \
		$${nets:+expose $$nets;} expose -evert t:fakeram7_*; rename hayle_stc $(2); opt_clean; write_rtlil $(3)"
endef

# Miter of the two designs in folder $(1) inside the environment of case $(2), as an AIGER model. Each
# global step is half a cclk period, and every register starts at zero.
define mutant_proof_model
	yosys -q -l $(1)/miter.log -p "read_rtlil $(1)/gold.il; read_rtlil $(1)/gate.il; \
		miter -equiv -flatten -make_outputs -ignore_gold_x gold gate miter; hierarchy -top miter; \
		write_rtlil $(1)/miter.il"
	python3 $(MUTANT_PROOF_CASE)/environment.py $(1)/miter.il $(MUTANT_PROOF_CASE)/$(2).patch > $(1)/harness.sv
	yosys -q -l $(1)/model.log -p "read_rtlil $(1)/miter.il; read_verilog -sv -formal $(1)/harness.sv; \
		hierarchy -top harness; proc; flatten; setundef -undriven -zero; clk2fflogic; opt_clean; \
		setundef -init -zero; opt -fast; techmap; opt -fast; dffunmap; aigmap; write_rtlil $(1)/model.il; \
		write_aiger -zinit -ywmap $(1)/model.ywa $(1)/model.aig"
endef

# Register correspondence first: a miter that it reduces to a constant false output is proved. Then a
# bounded search for a difference, then the unbounded proof. The result is one line in $(1)/result.txt.
define mutant_proof_run
	cd $(1) && timeout $(MUTANT_PROOF_SECONDS) yosys-abc -c "read_aiger model.aig; scleanup; scorr; \
		write_aiger reduced.aig; print_stats" > reduce.log 2>&1
	cd $(1) && if [ "$$(head -1 reduced.aig | cut -d' ' -f4)" = 0 ] && [ "$$(sed -n 2p reduced.aig)" = 0 ]; then \
		echo "$(2): equal, proved by register correspondence" > result.txt; \
	else \
		timeout $$(($(MUTANT_PROOF_SECONDS) + 60)) yosys-abc -c "read_aiger reduced.aig; \
			bmc3 -F $(MUTANT_PROOF_STEPS) -T $(MUTANT_PROOF_SECONDS) -v; write_cex -a difference.aiw" > search.log 2>&1 || true; \
		if grep -q 'was asserted in frame' search.log; then \
			echo "$(2): differs in step $$(grep -o 'frame [0-9]*' search.log | head -1 | cut -d' ' -f2)" > result.txt; \
		else \
			timeout $$(($(MUTANT_PROOF_SECONDS) + 60)) yosys-abc -c "read_aiger reduced.aig; \
				pdr -T $(MUTANT_PROOF_SECONDS); write_cex -a difference.aiw" > proof.log 2>&1 || true; \
			if grep -q '^Property proved' proof.log; then echo "$(2): equal, proved" > result.txt; \
			elif grep -q 'was asserted in frame' proof.log; then \
				echo "$(2): differs in step $$(grep -o 'frame [0-9]*' proof.log | head -1 | cut -d' ' -f2)" > result.txt; \
			else echo "$(2): no answer, no difference up to step $$(grep -E '^ *[0-9]+ [+:]' search.log \
				| tail -1 | awk '{print $$1}')" > result.txt; fi; \
		fi; \
	fi
	cd $(1) && if [ -s difference.aiw ] && grep -q differs result.txt; then \
		yosys-witness aiw2yw difference.aiw model.ywa difference.yw > witness.log 2>&1 \
		&& yosys -q -p "read_rtlil model.il; sim -r difference.yw -scope harness -vcd difference.vcd -w" \
			> replay.log 2>&1; fi
endef

# Each case against its Expect line; no answer passes neither
.PHONY: mutant-proofs $(addprefix mutant-proof-,$(MUTANT_PROOF_NAMES))
mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROOF_NAMES))

$(addprefix mutant-proof-,$(MUTANT_PROOF_NAMES)): mutant-proof-%:
	rm -rf $(MUTANT_PROOFS)/$*
	mkdir -p $(MUTANT_PROOFS)/$*/design
	cp --parents $(RTL_hayle_stc) $(MUTANT_PROOFS)/$*/design/
	patch -s -p1 -F0 -d $(MUTANT_PROOFS)/$*/design < $(MUTANT_PROOF_CASE)/$*.patch
	$(call mutant_proof_read,.,gold,$(MUTANT_PROOFS)/$*/gold.il,$*)
	$(call mutant_proof_read,$(MUTANT_PROOFS)/$*/design,gate,$(MUTANT_PROOFS)/$*/gate.il,$*)
	$(call mutant_proof_model,$(MUTANT_PROOFS)/$*,$*)
	$(call mutant_proof_run,$(MUTANT_PROOFS)/$*,$*)
	cat $(MUTANT_PROOFS)/$*/result.txt
	expected="$$($(call case_field,$*,Expect))"; \
	grep -q ": $$expected" $(MUTANT_PROOFS)/$*/result.txt \
		|| { echo "$*: expected $$expected"; exit 1; }
