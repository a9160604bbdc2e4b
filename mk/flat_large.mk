# Flat timing, port budgets and IR sum of the large-table derivative

# The derivative has the 1.2 GHz grade alone, which the scripts name 1g2 as
# release 2.0 does. Its constraints set the period themselves.
FLAT_LARGE_GRADE = 1g2
FLAT_LARGE_DESIGN = designs/ermera_cls_large.json
FLAT_LARGE_DIR = $(abspath $(BUILD))/flat_large
BUDGETS_LARGE_DIR = $(abspath $(BUILD))/budgets_large
FLAT_LARGE_NAMES = --top ermera_cls_large --partition cls_pipe_large
FLAT_LARGE_SRAMS = fakeram_256x128 fakeram_256x64

# The routed layouts and the sign-off reports are read where the derivative's
# flow leaves them. A copy can stand in with FLAT_LARGE_TOP and the like.
FLAT_LARGE_TOP ?= $(TOP_LARGE_FINAL)
FLAT_LARGE_PIPE ?= $(LARGE_FINAL)
FLAT_LARGE_VIEWS ?= $(LARGE_FINAL_VIEWS)
IR_LARGE_REPORTS ?= $(BUILD)

# Both SRAM views join the cell libraries of each corner
FLAT_LARGE_LIBS_slow = $(PIPE_FINAL_LIBS_slow) $(LARGE_MACRO_LIBS)
FLAT_LARGE_LIBS_fast = $(PIPE_FINAL_LIBS_fast) $(LARGE_MACRO_LIBS)

# The four sessions run side by side, one thread each, on the routed top and
# one netlist and SPEF of the partition for all eight copies.
flat_large_sessions = $(PYTHON) scripts/flat_timing.py run --build $(FLAT_LARGE_DIR) \
  --grade $(FLAT_LARGE_GRADE) --design $(FLAT_LARGE_DESIGN) --sta $(STA) --threads $(FLAT_THREADS) \
  $(FLAT_LARGE_NAMES) --srams "$(FLAT_LARGE_SRAMS)" \
  --sdc-func constraints/ermera_cls_large_func.sdc --sdc-shift constraints/ermera_cls_large_shift.sdc \
  --top-netlist $(FLAT_LARGE_TOP).v --top-spef $(FLAT_LARGE_TOP).spef \
  --pipe-netlist $(FLAT_LARGE_PIPE).v --pipe-spef $(FLAT_LARGE_PIPE).spef \
  --libs-slow "$(FLAT_LARGE_LIBS_slow)" --libs-fast "$(FLAT_LARGE_LIBS_fast)"

.PHONY: flat-timing-large port-budgets-large ir-sum-large

flat-timing-large:
	@$(flat_large_sessions)
	@$(PYTHON) scripts/flat_timing.py summary --build $(FLAT_LARGE_DIR) $(FLAT_LARGE_NAMES)

# Check the partition's budgets at all eight copies
port-budgets-large:
	@$(flat_large_sessions)
	@$(PYTHON) scripts/port_budgets.py --build $(FLAT_LARGE_DIR) --out $(BUDGETS_LARGE_DIR) \
	  --grade $(FLAT_LARGE_GRADE) --design $(FLAT_LARGE_DESIGN) --sta $(STA) --jobs $(BUDGET_JOBS) \
	  $(FLAT_LARGE_NAMES) --sram $(LARGE_MACRO_LIBS) \
	  --sdc-func constraints/cls_pipe_large_func.sdc --sdc-shift constraints/cls_pipe_large_shift.sdc \
	  --top-sdc-func constraints/ermera_cls_large_func.sdc --top-sdc-shift constraints/ermera_cls_large_shift.sdc \
	  $(foreach corner,slow typical fast,--cells-$(corner) "$(PIPE_FINAL_LIBS_$(corner))" \
	    --view-$(corner) $(FLAT_LARGE_VIEWS)/cls_pipe_large_$(corner).lib)

# Add the two levels' static IR drops per rail
ir-sum-large:
	$(PYTHON) scripts/ir_sum.py --limit $(IR_LIMIT_PCT) --grade $(FLAT_LARGE_GRADE) \
	  --period-ns $$($(PYTHON) scripts/design_field.py $(FLAT_LARGE_DESIGN) clocks.0.period_ns) \
	  --partition $(IR_LARGE_REPORTS)/signoff_cls_pipe_large/report.json --partition-name cls_pipe_large \
	  --top $(IR_LARGE_REPORTS)/signoff_ermera_cls_large/report.json --top-name ermera_cls_large

SIGNOFF_LARGE_EXTRA_CHECKS += flat-timing-large port-budgets-large ir-sum-large
