# Simulator commands of the directed cases in directed.mk

SIM ?= poppy
DIRECTED_THREADS := 4
DIRECTED_TIMEOUT ?= 600
DIRECTED_RUN = timeout $(DIRECTED_TIMEOUT) $(SIM) sim --threads $(DIRECTED_THREADS)

# Design as simulator arguments: RTL in folder $(1); a partition netlist $(1); a top netlist $(1)
# with the partition netlist $(2) in its four places
directed_rtl = $(1)/stc_pkg.sv -y $(1) -y model/cells -y model/macros +libext+.sv
directed_partition_netlist = $(1) $(CELL_MODELS) model/cells/ICGx1_ASAP7_75t_R.sv
directed_top_netlist = $(1) $(2) $(SRAM_MODELS) $(CELL_MODELS) model/cells/ICGx1_ASAP7_75t_R.sv

# Bench $(1) (partition or top) on design $(2), at a cclk period of $(3) ns, log $(4)
directed_bench_partition := round_saturate_tb
directed_bench_top := round_saturate_top_tb

define run_directed
	$(DIRECTED_RUN) $(2) -I $(DIRECTED_CASE) $(DIRECTED_CASE)/$(directed_bench_$(1)).sv \
		--top $(directed_bench_$(1)) +period_ns=$(3) > $(4) 2>&1
endef

# Short reset case on design $(1), log $(2), with more plusargs $(3)
SHORT_RESET_TIMEOUT ?= 300

define run_short_reset
	timeout $(SHORT_RESET_TIMEOUT) $(SIM) sim --threads $(DIRECTED_THREADS) $(1) \
		$(SHORT_RESET_CASE)/short_reset_probe.sv $(SHORT_RESET_CASE)/short_reset_tb.sv \
		--top short_reset_tb +period_ns=$(DIRECTED_PERIOD) $(3) > $(2) 2>&1
endef
