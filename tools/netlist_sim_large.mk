# Latency of every instance of the large-table derivative in RTL and netlist simulation

LATENCY_LARGE_DESIGN = designs/ermera_cls_large.json
LATENCY_LARGE_DIR = $(abspath $(BUILD))/netlist_sim_large
LATENCY_LARGE_TOP_NETLIST ?= $(TOP_LARGE_FINAL).v
LATENCY_LARGE_PIPE_NETLIST ?= $(LARGE_FINAL).v
LATENCY_LARGE_EXPECT ?= 27
LATENCY_LARGE_FLAGS ?=
LATENCY_LARGE_MODELS = sim/fakeram_256x128.sv sim/fakeram_256x64.sv sim/ICGx1_ASAP7_75t_R.sv sim/ICGx8DC_ASAP7_75t_SL.sv
LATENCY_LARGE_SIMULATOR = taskset -c $(LATENCY_CPUS) poppy sim --threads 4 --build-threads 4 --seed 1 \
  -nospecify --top $(shell $(PYTHON) scripts/design_field.py $(LATENCY_LARGE_DESIGN) bench.top) -f

.PHONY: latency-netlist-large

# Lookup and vectors runs of the derivative's testbench on the RTL, then on the
# top's final netlist with eight copies of the partition's, zero-delay from an
# unknown start. Every instance must give the planned latency.
latency-netlist-large: $(LATENCY_CELLS)
	@$(PYTHON) scripts/netlist_latency.py --design $(LATENCY_LARGE_DESIGN) --top-netlist $(LATENCY_LARGE_TOP_NETLIST) \
	  --pipe-netlist $(LATENCY_LARGE_PIPE_NETLIST) --partition cls_pipe_large --cells $(LATENCY_CELLS) \
	  $(addprefix --model ,$(LATENCY_LARGE_MODELS)) --tests $(LATENCY_TESTS) --bound $(LATENCY_BOUND) \
	  --expect $(LATENCY_LARGE_EXPECT) --timeout $(LATENCY_TIMEOUT) --simulator "$(LATENCY_LARGE_SIMULATOR)" \
	  --out $(LATENCY_LARGE_DIR) $(LATENCY_LARGE_FLAGS)

SIGNOFF_LARGE_EXTRA_CHECKS += latency-netlist-large
