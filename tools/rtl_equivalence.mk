# Equivalence tool commands of the formal jobs in formal.mk

# Standard cells at the slow corner and the SRAMs, whose instances stay cells on both sides
rtl_equivalence_libs = $(call equivalence_libs,hayle_stc) \
	$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram7_128x64.lib fakeram7_256x32.lib)

# Reference of the top from RTL folder $(1), whose files $(1)/rtl_files lists, into folder $(2).
# The partitions stay boxes, as in the top's synthesis.
define rtl_equivalence_reference
	mkdir -p $(2)
	cd $(1) && $(SYNTH) ref --top hayle_stc $(addprefix --lib ,$(rtl_equivalence_libs)) --blackbox stc_channel \
		--findings $(abspath $(2))/findings.txt -o $(abspath $(2))/hayle_stc.v $$(cat rtl_files) \
		> $(abspath $(2))/reference.log 2>&1 || { tail -5 $(abspath $(2))/reference.log; exit 1; }
endef

# Synthesis of the top from RTL folder $(1) with the project's script, into folder $(2), which
# holds the constraints as flow.sdc
define rtl_equivalence_synth
	cd $(1) && TOP=hayle_stc RTL="$$(cat rtl_files)" SDC=$(abspath $(2))/flow.sdc VTS="$(call vts,hayle_stc)" \
		BLACKBOXES=stc_channel THREADS=$(THREADS) OUT=$(abspath $(2)) \
		$(SYNTH) --run-record $(abspath $(2))/run.json $(CURDIR)/tools/synth.tcl > $(abspath $(2))/synth.log 2>&1 \
		|| { tail -5 $(abspath $(2))/synth.log; exit 1; }
endef

# Clock gates in netlist $(1)
GATE_CELL := ICGx1_ASAP7_75t_R
rtl_equivalence_gates = grep -c '^ *$(GATE_CELL) ' $(1) || true

# Proof in folder $(1) that netlist $(3) acts as the reference in folder $(2). Both sides start
# from the resets held over a few rounds of every clock, because from an arbitrary power-up the
# slices' track term registers stay undecided. The lane clocks reach only the partition boxes. Several clocks leave glitches on clocks and resets unchecked.
# The checker refuses inputs reached through a link or lying in its own folder, so it runs in
# the real folder with its inputs one level below.
define rtl_equivalence_proof
	rm -rf $(1)
	mkdir -p $(1)/reference $(1)/netlist
	cp $(2)/hayle_stc.v $(2)/hayle_stc.v.boxes $(1)/reference/
	cp $(3) $(1)/netlist/hayle_stc.v
	{ echo "input_paths:"; \
	  echo "  - ['reference/hayle_stc.v', 'reference/hayle_stc.v.boxes']"; \
	  echo "  - ['netlist/hayle_stc.v', 'reference/hayle_stc.v.boxes']"; \
	  echo "verilog_design1_top: 'hayle_stc'"; \
	  echo "verilog_design2_top: 'hayle_stc'"; \
	  echo "liberty_files: $(call yaml_list,$(rtl_equivalence_libs))"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(call yaml_list,$(call clock_ports,hayle_stc))"; \
	  echo "control_rule: off"; \
	  echo "reset: {crst_n: 0, prst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "settle_on: each_clock"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 900"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equivalence.log'"; } > $(1)/job.yaml
	cd "$$(realpath $(1))" && { $(EQUIVALENCE) --config job.yaml > run.log 2>&1 && status=0 || status=$$?; \
		echo $$status > exit_code; }
endef

# Result lines of the proof in folder $(1), named $(2): exit 0 equivalent, 1 different (with a line
# "differs at POINT" for each difference reported), 2 no answer
equivalence_result = python3 tools/equivalence_report.py $(1) "$(2)"

# Proof in folder $(1) that the clock gate's simulation model $(2) acts as the library cell, which
# the netlist holds alone. The model is renamed so that it cannot stand for the cell. The gate's
# output is a clock, so the control rule is off and a pulse between two ticks of CLK goes unseen.
gate_lib = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_2*.lib*)

define gate_model_proof
	rm -rf $(1)
	mkdir -p $(1)/reference $(1)/netlist
	sed 's/^module $(GATE_CELL) /module gate_model /' $(2) > $(1)/gate_model.sv
	$(SYNTH) ref --top gate_model --lib $(gate_lib) --findings $(1)/reference/findings.txt \
		-o $(1)/reference/gate_model.v $(1)/gate_model.sv > $(1)/reference.log 2>&1 \
		|| { tail -5 $(1)/reference.log; exit 1; }
	{ echo "module gate_model (CLK, ENA, SE, GCLK);"; \
	  echo "  input CLK, ENA, SE;"; \
	  echo "  output GCLK;"; \
	  echo "  $(GATE_CELL) u_cell (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));"; \
	  echo "endmodule"; } > $(1)/netlist/gate_model.v
	{ echo "input_paths:"; \
	  echo "  - ['reference/gate_model.v', 'reference/gate_model.v.boxes']"; \
	  echo "  - ['netlist/gate_model.v', 'reference/gate_model.v.boxes']"; \
	  echo "verilog_design1_top: 'gate_model'"; \
	  echo "verilog_design2_top: 'gate_model'"; \
	  echo "liberty_files: $(call yaml_list,$(gate_lib))"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['CLK']"; \
	  echo "control_rule: off"; \
	  echo "threads: 1"; \
	  echo "budget_wall_s: 120"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equivalence.log'"; } > $(1)/job.yaml
	cd "$$(realpath $(1))" && { $(EQUIVALENCE) --config job.yaml > run.log 2>&1 && status=0 || status=$$?; \
		echo $$status > exit_code; }
endef
