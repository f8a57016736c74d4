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
			-I$(1)/rtl $(call base_files,$(1)) $(MUTANT_PROOF_CELLS); \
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
	$(call property_base,$(MUTANT_PROOFS)/$*/base,rtl)
	cp -r $(MUTANT_PROOFS)/$*/base $(MUTANT_PROOFS)/$*/design
	patch -s -p1 -F0 -d $(MUTANT_PROOFS)/$*/design < $(MUTANT_PROOF_CASE)/$*.patch
	$(call mutant_proof_read,$(MUTANT_PROOFS)/$*/base,gold,$(MUTANT_PROOFS)/$*/gold.il,$*)
	$(call mutant_proof_read,$(MUTANT_PROOFS)/$*/design,gate,$(MUTANT_PROOFS)/$*/gate.il,$*)
	$(call mutant_proof_model,$(MUTANT_PROOFS)/$*,$*)
	$(call mutant_proof_run,$(MUTANT_PROOFS)/$*,$*)
	cat $(MUTANT_PROOFS)/$*/result.txt
	expected="$$($(call case_field,$*,Expect))"; \
	grep -q ": $$expected" $(MUTANT_PROOFS)/$*/result.txt \
		|| { echo "$*: expected $$expected"; exit 1; }

# Property proofs: a harness around a cut of one module's RTL, a bounded search for a failure, then
# PDR. A case file names the top, the base RTL, the instances cut to pins, the nets made visible,
# the harness and its parameters, and may carry a patch for the copy. Base rtl is rtl/, and
# release_1_4 is release 1.4 as signed off: the RTL of its commit with the patch that its make
# applied to a copy, and release_1_5 the RTL of release 1.5's commit.
PROPERTY_PROOF_SECONDS ?= 600
PROPERTY_PROOF_STEPS ?= 300
RELEASE_1_4 := d65ecc7
RELEASE_1_4_PATCH := eco/release_1_4.patch
RELEASE_1_5 := de25f92

property_field = sed -n 's/^$(2): //p' $(1)

# RTL of base $(2) in folder $(1), with its file list in $(1)/rtl_files
define property_base
	mkdir -p $(1)
	case $(2) in \
		rtl) cp --parents $(RTL_hayle_stc) $(1)/ && echo "$(RTL_hayle_stc)" > $(1)/rtl_files ;; \
		release_1_4) git archive $(RELEASE_1_4) rtl designs/hayle_stc.json $(RELEASE_1_4_PATCH) | tar -x -C $(1) \
			&& patch -s -p1 -F0 -d $(1) < $(1)/$(RELEASE_1_4_PATCH) \
			&& $(call rtl_files,$(1),$(1)/designs/hayle_stc.json) ;; \
		release_1_5) git archive $(RELEASE_1_5) rtl designs/hayle_stc.json | tar -x -C $(1) \
			&& $(call rtl_files,$(1),$(1)/designs/hayle_stc.json) ;; \
		*) echo "unknown base '$(2)'"; exit 1 ;; \
	esac
endef

# RTL files of the base in folder $(1), as paths
base_files = $$(for file in $$(cat $(1)/rtl_files); do printf '%s/%s ' $(1) $$file; done)

# Case file $(1) in folder $(2): the base with the case's patch, cut and flattened into $(2)/cut.il
define property_cut
	rm -rf $(2)
	$(call property_base,$(2)/design,$$($(call property_field,$(1),Base)))
	if grep -q '^--- ' $(1); then patch -s -p1 -F0 -d $(2)/design < $(1); fi
	top="$$($(call property_field,$(1),Top))"; \
	cut="$$(for instance in $$($(call property_field,$(1),Cut)); do printf '%s/%s ' $$top $$instance; done)"; \
	nets="$$(for net in $$($(call property_field,$(1),Expose)); do printf 'w:%s ' $$net; done)"; \
	yosys -q -l $(2)/cut.log -p "read_verilog -sv -lib $(MUTANT_PROOF_CASE)/macro_boxes.v; \
		read_slang --top $$top --single-unit --ignore-timing --ignore-assertions --best-effort-hierarchy \
			-I$(2)/design/rtl $(call base_files,$(2)/design) $(MUTANT_PROOF_CELLS); \
		hierarchy -top $$top; proc; $${cut:+expose -evert $$cut;} flatten; opt_clean; \
		$${nets:+expose $$nets;} expose -evert t:fakeram7_*; opt_clean; write_rtlil $(2)/cut.il"
endef

# The design in RTLIL file $(3) inside the harness of case file $(1), as an AIGER model in folder $(2);
# $(4) reads more sources first
define property_model
	harness="$(dir $(1))$$($(call property_field,$(1),Harness))"; \
	top="$$(sed -n 's/^module \([a-z_]*\).*/\1/p' $$harness)"; \
	parameters="$$(for setting in $$($(call property_field,$(1),Parameters)); do \
		printf -- '-set %s %s ' $${setting%%=*} $${setting#*=}; done)"; \
	yosys -q -w "like .anyseq" -l $(2)/model.log -p "$(4) read_rtlil $(3); read_verilog -sv -formal $$harness; \
		$${parameters:+chparam $$parameters $$top;} hierarchy -top $$top; proc; flatten; \
		setundef -undriven -expose; setundef -zero; clk2fflogic; opt_clean; setundef -init -zero; \
		opt -fast; techmap; opt -fast; dffunmap; aigmap; write_rtlil $(2)/model.il; \
		write_aiger -zinit -ywmap $(2)/model.ywa $(2)/model.aig"
endef

# Case file $(1) built into an AIGER model in folder $(2)
define property_proof_model
	$(call property_cut,$(1),$(2))
	$(call property_model,$(1),$(2),$(2)/cut.il)
endef

# A bounded search for a failure over PROPERTY_PROOF_STEPS steps (none if 0), then PDR, on the model
# in folder $(1) of case file $(3); one line in result.txt, with the time of each engine. A failure
# is replayed into failure.vcd.
define property_proof_run
	cd $(1) && start=$$(date +%s); \
	if [ $(PROPERTY_PROOF_STEPS) -gt 0 ]; then \
		timeout $$(($(PROPERTY_PROOF_SECONDS) + 60)) yosys-abc -c "read_aiger model.aig; scleanup; \
			bmc3 -F $(PROPERTY_PROOF_STEPS) -T $(PROPERTY_PROOF_SECONDS) -v; write_cex -a failure.aiw" > search.log 2>&1 || true; \
	else : > search.log; fi; \
	search=$$(($$(date +%s) - start)); \
	if grep -q 'was asserted in frame' search.log; then \
		echo "$(2): fails in step $$(grep -o 'frame [0-9]*' search.log | head -1 | cut -d' ' -f2) (search $$search s)" > result.txt; \
	else \
		start=$$(date +%s); \
		timeout $$(($(PROPERTY_PROOF_SECONDS) + 60)) yosys-abc -c "read_aiger model.aig; scleanup; \
			pdr -T $(PROPERTY_PROOF_SECONDS); write_cex -a failure.aiw" > proof.log 2>&1 || true; \
		proof=$$(($$(date +%s) - start)); \
		reached=$$(awk '/^ *[0-9]+ [+:]/ {step = $$1} END {print step}' search.log); \
		searched=$$([ $(PROPERTY_PROOF_STEPS) -eq 0 ] || echo ", no failure up to step $$reached in $$search s"); \
		if grep -q '^Property proved' proof.log; then \
			echo "$(2): proved by PDR in $$proof s$$searched" > result.txt; \
		elif grep -q 'was asserted in frame' proof.log; then \
			echo "$(2): fails in step $$(grep -o 'frame [0-9]*' proof.log | head -1 | cut -d' ' -f2) (PDR $$proof s)" > result.txt; \
		else echo "$(2): no answer$$searched, PDR undecided in $$proof s" > result.txt; fi; \
	fi
	cd $(1) && if [ -s failure.aiw ] && grep -q fails result.txt; then \
		yosys-witness aiw2yw failure.aiw model.ywa failure.yw > witness.log 2>&1 \
		&& yosys -q -p "read_rtlil model.il; sim -r failure.yw -scope $$(sed -n 's/^module \([a-z_]*\).*/\1/p' \
			$(abspath $(dir $(3)))/$$($(call property_field,$(abspath $(3)),Harness))) -vcd failure.vcd -w" > replay.log 2>&1; fi
endef

# Case file $(1) in folder $(2), checked against its Expect line; no answer passes neither
define property_expect
	cat $(2)/result.txt
	expected="$$($(call property_field,$(1),Expect))"; \
	grep -q ": $$expected" $(2)/result.txt || { echo "$(basename $(notdir $(1))): expected $$expected"; exit 1; }
endef

define property_proof
	$(call property_proof_model,$(1),$(2))
	$(call property_proof_run,$(2),$(basename $(notdir $(1))),$(1))
	$(call property_expect,$(1),$(2))
endef

# The request crossing after a core or APB reset (tests/cases/crossing_proof): proved on rtl/, and
# failing with the release 1.4 fix taken out (release 1.3's crossing) and with a planted fault
CROSSING_PROOF ?= $(BUILD)/crossing_proof
CROSSING_PROOF_CASE := tests/cases/crossing_proof
CROSSING_PROOF_NAMES := $(basename $(notdir $(wildcard $(CROSSING_PROOF_CASE)/*.case)))

.PHONY: crossing-proof $(addprefix crossing-proof-,$(CROSSING_PROOF_NAMES))
crossing-proof: $(addprefix crossing-proof-,$(CROSSING_PROOF_NAMES))

$(addprefix crossing-proof-,$(CROSSING_PROOF_NAMES)): crossing-proof-%:
	$(call property_proof,$(CROSSING_PROOF_CASE)/$*.case,$(CROSSING_PROOF)/$*)

# Mutant 94 of the release 1.3 and 1.4 draws on release 1.4 (tests/cases/mutant_proofs/release_1_4),
# which the release 1.5 draw no longer holds. The property cases come first:
# how long a slice holds a bank request, and how far apart the servo starts two reloads, which the
# slice case assumes. A mutant case with an Answer line then holds every cut slice to the proved
# answer time; the others leave the slices' answers free, as run 019 did.
MUTANT_PROOFS_R14 ?= $(BUILD)/mutant_proofs_r14
MUTANT_PROOF_R14_CASE := $(MUTANT_PROOF_CASE)/release_1_4
MUTANT_PROOF_R14_PROPERTIES := $(basename $(notdir $(wildcard $(MUTANT_PROOF_R14_CASE)/*.case)))
MUTANT_PROOF_R14_NAMES := $(basename $(notdir $(wildcard $(MUTANT_PROOF_R14_CASE)/*.patch)))

# The answer time of the mutant cases and the reload gap of the slice case must be those proved
r14_parameter = $(call property_field,$(MUTANT_PROOF_R14_CASE)/$(1).case,Parameters) | tr ' ' '\n' | sed -n 's/^$(2)=//p'

.PHONY: mutant-proofs-r14 $(addprefix mutant-proof-r14-,$(MUTANT_PROOF_R14_PROPERTIES) $(MUTANT_PROOF_R14_NAMES))
mutant-proofs-r14: $(addprefix mutant-proof-r14-,$(MUTANT_PROOF_R14_PROPERTIES) $(MUTANT_PROOF_R14_NAMES))

$(addprefix mutant-proof-r14-,$(MUTANT_PROOF_R14_PROPERTIES)): mutant-proof-r14-%:
	$(call property_proof,$(MUTANT_PROOF_R14_CASE)/$*.case,$(MUTANT_PROOFS_R14)/$*)

$(addprefix mutant-proof-r14-,$(MUTANT_PROOF_R14_NAMES)): MUTANT_PROOF_SECONDS = 1800
$(addprefix mutant-proof-r14-,$(MUTANT_PROOF_R14_NAMES)): mutant-proof-r14-%: \
		$(addprefix mutant-proof-r14-,$(MUTANT_PROOF_R14_PROPERTIES))
	answer="$$($(call case_field,release_1_4/$*,Answer))"; \
	test -z "$$answer" || test "$$answer" = "$$($(call r14_parameter,slice_answer,ANSWER_CYCLES))" \
		|| { echo "$*: answer time differs from the one proved on the slice"; exit 1; }
	test "$$($(call r14_parameter,slice_answer,RELOAD_GAP))" = "$$($(call r14_parameter,reload_gap,RELOAD_GAP))" \
		|| { echo "$*: the slice case assumes another reload gap than the one proved"; exit 1; }
	rm -rf $(MUTANT_PROOFS_R14)/$*
	$(call property_base,$(MUTANT_PROOFS_R14)/$*/base,release_1_4)
	cp -r $(MUTANT_PROOFS_R14)/$*/base $(MUTANT_PROOFS_R14)/$*/design
	patch -s -p1 -F0 -d $(MUTANT_PROOFS_R14)/$*/design < $(MUTANT_PROOF_R14_CASE)/$*.patch
	$(call mutant_proof_read,$(MUTANT_PROOFS_R14)/$*/base,gold,$(MUTANT_PROOFS_R14)/$*/gold.il,release_1_4/$*)
	$(call mutant_proof_read,$(MUTANT_PROOFS_R14)/$*/design,gate,$(MUTANT_PROOFS_R14)/$*/gate.il,release_1_4/$*)
	$(call mutant_proof_model,$(MUTANT_PROOFS_R14)/$*,release_1_4/$*)
	$(call mutant_proof_run,$(MUTANT_PROOFS_R14)/$*,$*)
	cat $(MUTANT_PROOFS_R14)/$*/result.txt
	expected="$$($(call case_field,release_1_4/$*,Expect))"; \
	grep -q ": $$expected" $(MUTANT_PROOFS_R14)/$*/result.txt \
		|| { echo "$*: expected $$expected"; exit 1; }
