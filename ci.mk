# Continuous integration: sign-off function checks, the partition through placement, equivalence, early sign-off

include tools/equivalence.mk

comma := ,
CI := $(BUILD)/ci
CI_STEPS := ci-function ci-directed ci-formal ci-place ci-placed ci-floorplan ci-equivalence ci-early ci-grade

# Mutants count on every landing once the bench passes, and coverage from RTL freeze on
CI_MUTANTS ?= 1
CI_COVERAGE ?= 1
CI_FUNCTION_CHECKS := lock,design,bench$(if $(filter 1,$(CI_MUTANTS)),$(comma)mutants)$(if $(filter 1,$(CI_COVERAGE)),$(comma)coverage)

# Steps in order, up to the first failure, with their times in steps.txt. The folder is made on the
# loop's own line, because make -n runs only that line.
.PHONY: ci
ci:
	mkdir -p $(CI); : > $(CI)/steps.txt; status=0; \
	for step in $(CI_STEPS); do \
		if [ $$status -ne 0 ]; then echo "skipped $$step" >> $(CI)/steps.txt; continue; fi; \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step; then result=passed; else result=failed; status=1; fi; \
		echo "$$result $$step $$(( $$(date +%s) - start )) s" | tee -a $(CI)/steps.txt; \
	done; \
	exit $$status

# Sign-off checks that need only the sources. The top's run takes about 12 minutes, most of it
# mutants, so the partition's run and the mutant proofs run beside it, each with THREADS threads and
# its own log. The step fails if any of them does. The proofs' make is called as PROOFS_MAKE, which
# make does not take for a call of make, because make -n would otherwise run this whole line and
# start both sign-off runs.
PROOFS_MAKE = $(MAKE)

.PHONY: ci-function
ci-function:
	mkdir -p $(CI)
	set +e; \
	$(SIGNOFF) run signoff/hayle_stc.toml --only $(CI_FUNCTION_CHECKS) -j $(THREADS) --out $(CI)/hayle_stc_function \
		> $(CI)/hayle_stc_function.log 2>&1 & top=$$!; \
	$(SIGNOFF) run signoff/stc_channel.toml --only $(CI_FUNCTION_CHECKS) -j $(THREADS) --out $(CI)/stc_channel_function \
		> $(CI)/stc_channel_function.log 2>&1 & partition=$$!; \
	$(PROOFS_MAKE) --no-print-directory ci-mutant-proofs > $(CI)/mutant_proofs.log 2>&1; proofs=$$?; \
	wait $$partition; partition=$$?; \
	wait $$top; top=$$?; \
	cat $(CI)/stc_channel_function.log $(CI)/hayle_stc_function.log; \
	grep -h -E '^[a-z0-9_]+: (equal|differs|no answer|expected|proved|fails)' $(CI)/mutant_proofs.log; \
	echo "partition function checks exit $$partition, top function checks exit $$top, mutant proofs exit $$proofs"; \
	test $$partition -eq 0 && test $$top -eq 0 && test $$proofs -eq 0

# The directed rounding and saturation case on the RTL, and its planted faults, and the short reset
# case on the RTL, with release 1.3's handshake reset as its planted fault
.PHONY: ci-directed
ci-directed:
	$(MAKE) --no-print-directory directed directed-fault DIRECTED=$(CI)/directed
	$(MAKE) --no-print-directory short-reset short-reset-fault SHORT_RESET=$(CI)/short_reset

# Release 1.3's RTL against release 1.2's with the clock gates held open, the SRAM gate properties,
# the partition's RTL against release 1.5's, the partition's surviving mutants, and the planted
# faults of each
.PHONY: ci-formal
ci-formal:
	$(MAKE) --no-print-directory rtl-equivalence test-rtl-equivalence sram-gate-proof test-sram-gate-proof \
		RTL_EQUIVALENCE=$(CI)/rtl_equivalence SRAM_GATE_PROOF=$(CI)/sram_gate_proof
	$(MAKE) --no-print-directory -j2 partition-area-proof test-partition-area-proof partition-mutant-proofs \
		PARTITION_AREA_PROOF=$(CI)/partition_area_proof PARTITION_MUTANT_PROOF=$(CI)/partition_mutant_proofs

# The mutant cases that have an answer, beside the function checks (ci-function): mutants 20, 96 and 4
# proved equal at the pins, and the planted changes that must differ. Mutant 14's proof takes about
# 20 minutes, so make mutant-proofs runs it and CI runs only its planted change.
CI_MUTANT_PROOFS := planted_14 survivor_20 planted_20 survivor_96_crossing planted_96_crossing survivor_4 \
	planted_4

# The request crossing's property and the handshake reset property on rtl/, each with its planted
# faults
.PHONY: ci-mutant-proofs
ci-mutant-proofs:
	$(MAKE) --no-print-directory -j4 $(addprefix mutant-proof-,$(CI_MUTANT_PROOFS)) MUTANT_PROOFS=$(CI)/mutant_proofs
	$(MAKE) --no-print-directory -j4 crossing-proof handshake-reset-proof test-handshake-reset-proof \
		CROSSING_PROOF=$(CI)/crossing_proof HANDSHAKE_RESET_PROOF=$(CI)/handshake_reset_proof

# The partition through global placement, and the top through synthesis
.PHONY: ci-place
ci-place: stc_channel-place hayle_stc-synth

# Placed partition against its functional constraints, with scan_en held at 0 as sign-off holds it,
# then the same check once with each planted fault
placed_check = env -u STC_TEST_PINS_FREE \
	PLACED=$(CURDIR)/$(BUILD)/stc_channel/place/stc_channel.odb SDC=$(CURDIR)/$(BUILD)/stc_channel/flow.sdc \
	$(call orfs,stc_channel) run RUN_SCRIPT=$(CURDIR)/scripts/check_placed.tcl RUN_LOG_NAME_STEM=check_placed

.PHONY: ci-placed
ci-placed: stc_channel-place
	rm -rf $(CI)/placed
	mkdir -p $(CI)/placed/faults
	OUT=$(CURDIR)/$(CI)/placed $(placed_check) > $(CI)/placed/check.log 2>&1 \
		|| { grep -E '^(FAIL|placed check)' $(CI)/placed/check.log; exit 1; }
	grep '^placed check' $(CI)/placed/check.log
	scripts/test_check_placed.sh $(CURDIR)/$(CI)/placed/faults $(placed_check)

# Floorplan and scan targets on the partition's floorplan and placed DEFs
CI_LEFS = $(filter-out %/stc_channel.lef,$(PICTURE_LEFS))
floorplan_check = LEVEL=stc_channel LEFS="$(CI_LEFS)" CONFIG=flow/stc_channel/config.mk \
	openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

.PHONY: ci-floorplan
ci-floorplan: stc_channel-place
	rm -rf $(CI)/floorplan
	mkdir -p $(CI)/floorplan
	PART=utilization DEF=$(BUILD)/stc_channel/floorplan/stc_channel.def $(floorplan_check) \
		> $(CI)/floorplan/utilization.log 2>&1 || { grep '^FAIL' $(CI)/floorplan/utilization.log; exit 1; }
	PART=layout DEF=$(BUILD)/stc_channel/place/stc_channel.def $(floorplan_check) \
		> $(CI)/floorplan/layout.log 2>&1 || { grep '^FAIL' $(CI)/floorplan/layout.log; exit 1; }
	grep -h '^floorplan check' $(CI)/floorplan/utilization.log $(CI)/floorplan/layout.log

# Placed partition's netlist against its RTL
.PHONY: ci-equivalence
ci-equivalence: stc_channel-place
	$(call run_equivalence,stc_channel,$(CI)/equivalence/stc_channel)

# Constraints and taps of each level on what CI built of it
.PHONY: ci-early
ci-early: stc_channel-place hayle_stc-synth
	$(SIGNOFF) run signoff/stc_channel.toml --early $(BUILD)/stc_channel/place/stc_channel.def -j $(THREADS) \
		--out $(CI)/stc_channel_early
	$(SIGNOFF) run signoff/hayle_stc.toml --early $(BUILD)/hayle_stc/synth/hayle_stc.v -j $(THREADS) \
		--out $(CI)/hayle_stc_early

# The 1.25 GHz grade: its bench at the grade's period, and the early sign-off of both levels on
# their synthesized netlists
GRADE_BUILD := build/1250

.PHONY: ci-grade
ci-grade:
	$(MAKE) --no-print-directory GRADE=1250 stc_channel-synth hayle_stc-synth
	$(SIGNOFF) run signoff/stc_channel_1250.toml --only lock,design,bench -j $(THREADS) --out $(CI)/stc_channel_1250_function
	$(SIGNOFF) run signoff/stc_channel_1250.toml --early $(GRADE_BUILD)/stc_channel/synth/stc_channel.v -j $(THREADS) \
		--out $(CI)/stc_channel_1250_early
	$(SIGNOFF) run signoff/hayle_stc_1250.toml --early $(GRADE_BUILD)/hayle_stc/synth/hayle_stc.v -j $(THREADS) \
		--out $(CI)/hayle_stc_1250_early
