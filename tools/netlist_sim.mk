# Latency of every instance in simulation of both levels' final netlists

LATENCY_DIR = $(abspath $(BUILD))/netlist_sim
LATENCY_CELLS = $(LATENCY_DIR)/cells.v
LATENCY_TOP_NETLIST ?= $(TOP_FINAL).v
LATENCY_PIPE_NETLIST ?= $(PIPE_FINAL).v
LATENCY_TESTS ?= lookup vectors
LATENCY_BOUND ?= 30
LATENCY_TIMEOUT ?= 600
LATENCY_CPUS ?= 0-3
LATENCY_FLAGS ?=
LATENCY_SIMULATOR = taskset -c $(LATENCY_CPUS) poppy sim --threads 4 --build-threads 4 --seed 1 \
  -nospecify --top $(shell $(PYTHON) scripts/design_field.py design.json bench.top) -f

.PHONY: latency-netlist

# Cell models from the slow Liberty of every threshold, as for the scan shift
# simulation. The clock gate takes the project's own model.
$(LATENCY_CELLS):
	@mkdir -p $(LATENCY_DIR)
	@libraries="$(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
	  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))"; \
	  count=$$(echo $$libraries | wc -w); \
	  echo "netlist latency: cell models from $$count Liberty files"; \
	  test $$count -eq 15 || { echo "netlist latency: expected 15 Liberty files"; exit 1; }; \
	  yosys -q -l $(LATENCY_DIR)/cells.log -p "$$(for library in $$libraries; do \
	    printf 'read_liberty -ignore_miss_func %s; ' $$library; done) write_verilog -noattr $@.tmp" && mv $@.tmp $@

# Lookup and vectors runs on the RTL, then on the top's netlist with eight
# copies of the partition's netlist, zero-delay from an unknown start, at the
# period of each speed grade's design file
latency-netlist:
	@+$(call each_grade,latency-netlist)

latency-netlist-%: $(LATENCY_CELLS)
	@$(PYTHON) scripts/netlist_latency.py --design $(call grade_design,$*) --top-netlist $(LATENCY_TOP_NETLIST) \
	  --pipe-netlist $(LATENCY_PIPE_NETLIST) --cells $(LATENCY_CELLS) --tests $(LATENCY_TESTS) \
	  --bound $(LATENCY_BOUND) --timeout $(LATENCY_TIMEOUT) --simulator "$(LATENCY_SIMULATOR)" \
	  --out $(LATENCY_DIR)/$* $(LATENCY_FLAGS)
