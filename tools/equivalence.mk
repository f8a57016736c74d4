# Equivalence of a placed level's netlist with its RTL, for the CI targets

EQUIVALENCE := eqcheck
comma := ,

# The Liberty files that synthesis reads, at the slow corner
equivalence_libs = $(foreach vt,$(call vts,$(1)),$(foreach group,AO INVBUF OA SEQ SIMPLE, \
	$(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))))
clock_ports = $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("designs/$(1).json"))["clocks"]))')
yaml_list = [$(subst $() ,$(comma) ,$(foreach item,$(1),'$(item)'))]

# Reference from the RTL and netlist from the placed database, both without scan_out, then the
# proof with scan_en held at 0. Several clocks leave glitches on clocks and resets unchecked.
# The checker refuses inputs reached through a link or lying in its own folder, so it runs in
# the real folder with its inputs one level below.
define run_equivalence
	rm -rf $(2)
	mkdir -p $(2)/reference $(2)/netlist
	IN_ODB=$(BUILD)/$(1)/place/$(1).odb OUT_NETLIST=$(2)/netlist/$(1).v DROP_PORTS='scan_out*' \
		$(PNR_RUN) scripts/write_netlist.tcl > $(2)/write_netlist.log 2>&1
	$(SYNTH) ref --top $(1) $(addprefix --lib ,$(call equivalence_libs,$(1))) --remove-port scan_out \
		--findings $(2)/reference/findings.txt -o $(2)/reference/$(1).v $(RTL_$(1)) \
		> $(2)/reference.log 2>&1
	{ echo "input_paths:"; \
	  echo "  - ['reference/$(1).v', 'reference/$(1).v.boxes']"; \
	  echo "  - ['netlist/$(1).v', 'reference/$(1).v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: $(call yaml_list,$(call equivalence_libs,$(1)))"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(call yaml_list,$(call clock_ports,$(1)))"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 900"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equivalence.log'"; } > $(2)/job.yaml
	cd "$$(realpath $(2))" && $(EQUIVALENCE) --config job.yaml > run.log 2>&1 \
		|| { tail -5 run.log; exit 1; }
	grep -h -o 'Verdict: [A-Z]*' $(2)/run.log
endef
