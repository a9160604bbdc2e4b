# Flat timing of both levels and the partition's port budgets

STA ?= /usr/local/bin/sta
FLAT = $(abspath $(BUILD))/flat
FLAT_THREADS = 1
FLAT_LIBS_slow = $(PIPE_FINAL_LIBS_slow) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
FLAT_LIBS_fast = $(PIPE_FINAL_LIBS_fast) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# The four sessions run side by side, one thread each. Each reads the routed top
# and one netlist and SPEF of the partition for all eight copies.
FLAT_SESSIONS = $(PYTHON) scripts/flat_timing.py run --build $(FLAT) --sta $(STA) --threads $(FLAT_THREADS) \
  --top-netlist $(TOP_FINAL).v --top-spef $(TOP_FINAL).spef \
  --pipe-netlist $(PIPE_FINAL).v --pipe-spef $(PIPE_FINAL).spef \
  --libs-slow "$(FLAT_LIBS_slow)" --libs-fast "$(FLAT_LIBS_fast)"

# The delay budgets come from the flat sessions. The transition and load budgets
# come from six sessions of the top on the partition's views, four at a time.
BUDGETS = $(abspath $(BUILD))/budgets
BUDGET_JOBS = 4

.PHONY: flat-timing port-budgets
flat-timing:
	@$(FLAT_SESSIONS)
	@$(PYTHON) scripts/flat_timing.py summary --build $(FLAT)

port-budgets:
	@$(FLAT_SESSIONS)
	@$(PYTHON) scripts/port_budgets.py --build $(FLAT) --out $(BUDGETS) --sta $(STA) --jobs $(BUDGET_JOBS) \
	  --sram $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
	  $(foreach corner,slow typical fast,--cells-$(corner) "$(PIPE_FINAL_LIBS_$(corner))" \
	    --view-$(corner) $(PIPE_FINAL_VIEWS)/cls_pipe_$(corner).lib)
