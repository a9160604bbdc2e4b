# Flat timing of both levels and the partition's port budgets

STA ?= /usr/local/bin/sta
FLAT_THREADS = 1
FLAT_LIBS_slow = $(PIPE_FINAL_LIBS_slow) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
FLAT_LIBS_fast = $(PIPE_FINAL_LIBS_fast) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Each speed grade has sessions and folders of its own (flat_1g3, budgets_1g3).
# The four sessions of a grade run side by side, one thread each. Each reads the
# routed top and one netlist and SPEF of the partition for all eight copies.
flat_folder = $(abspath $(BUILD))/flat_$(1)
budget_folder = $(abspath $(BUILD))/budgets_$(1)
flat_sessions = $(PYTHON) scripts/flat_timing.py run --build $(call flat_folder,$(1)) \
  --grade $(1) --design $(call grade_design,$(1)) --sta $(STA) --threads $(FLAT_THREADS) \
  --top-netlist $(TOP_FINAL).v --top-spef $(TOP_FINAL).spef \
  --pipe-netlist $(PIPE_FINAL).v --pipe-spef $(PIPE_FINAL).spef \
  --libs-slow "$(FLAT_LIBS_slow)" --libs-fast "$(FLAT_LIBS_fast)"

# The delay budgets come from the flat sessions. The transition and load budgets
# come from six sessions of the top on the partition's views, four at a time.
BUDGET_JOBS = 4

.PHONY: flat-timing port-budgets
flat-timing:
	@+$(call each_grade,flat-timing)

port-budgets:
	@+$(call each_grade,port-budgets)

flat-timing-%:
	@$(call flat_sessions,$*)
	@$(PYTHON) scripts/flat_timing.py summary --build $(call flat_folder,$*)

port-budgets-%:
	@$(call flat_sessions,$*)
	@$(PYTHON) scripts/port_budgets.py --build $(call flat_folder,$*) --out $(call budget_folder,$*) \
	  --grade $* --design $(call grade_design,$*) --sta $(STA) --jobs $(BUDGET_JOBS) \
	  --sram $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
	  $(foreach corner,slow typical fast,--cells-$(corner) "$(PIPE_FINAL_LIBS_$(corner))" \
	    --view-$(corner) $(PIPE_FINAL_VIEWS)/cls_pipe_$(corner).lib)
