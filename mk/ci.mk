# Continuous integration

SIGNOFF_CORES ?= 8
CI_DIR = $(BUILD)/ci

.PHONY: ci ci-function ci-top early-ermera_cls

ci: ci-function ci-flow ci-top
	@echo "ci: every check passed"

# Testbench, mutants and coverage at both levels
ci-function:
	@mkdir -p $(CI_DIR)
	signoff run signoff/cls_pipe.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(CI_DIR)/function_cls_pipe
	signoff run signoff/ermera_cls.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(CI_DIR)/function_ermera_cls

# Top floorplan and its constraints on the placed layout
ci-top: check-ermera_cls early-ermera_cls

early-ermera_cls: place-ermera_cls
	signoff run signoff/ermera_cls.toml --early $(TOP_PLACED).def --out $(BUILD)/signoff_early_top

# Threshold mix of both placed levels
.PHONY: vt-check
vt-check: place-cls_pipe place-ermera_cls
	$(PYTHON) scripts/cell_count.py $(PIPE_PLACED).def --max-slvt 25
	$(PYTHON) scripts/cell_count.py --lef $(TOP_BUILD)/lef $(TOP_PLACED).def --max-slvt 25

ci-top: vt-check

# Scan shift through every chain of both placed levels
.PHONY: ci-scan
ci-scan: place-cls_pipe place-ermera_cls
	$(MAKE) --no-print-directory scan-shift

ci: ci-scan

# Sign-off of every level built to GDS, and the project's own scripts
.PHONY: signoff
# The top takes its views from the routed partition, which a second make call sees.
# Sign-off compares the committed views with the hand-off views built first.
signoff: views-cls_pipe
	$(MAKE) --no-print-directory handoff-files-cls_pipe
	$(MAKE) --no-print-directory signoff-cls_pipe
	$(MAKE) --no-print-directory final-ermera_cls sources-ermera_cls
	$(MAKE) --no-print-directory handoff-files-ermera_cls
	$(MAKE) --no-print-directory signoff-ermera_cls
	$(MAKE) --no-print-directory ci-scan vt-check check-ermera_cls
	$(MAKE) --no-print-directory ir-sum flat-timing port-budgets latency-netlist bus-plan
	$(MAKE) --no-print-directory handoff integration-tables

.PHONY: signoff-ermera_cls sources-ermera_cls
signoff-ermera_cls:
	signoff run signoff/ermera_cls.toml -j 12 --out $(BUILD)/signoff_ermera_cls $(SIGNOFF_FLAGS)

# Regenerate the committed bump sources of the top's IR check
sources-ermera_cls: power-sources-ermera_cls
	cp $(TOP_BUILD)/power_sources.toml signoff/ermera_cls_sources.toml
