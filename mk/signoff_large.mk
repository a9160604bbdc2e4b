# Sign-off of the large-table derivative

.PHONY: signoff-large signoff-checks-large signoff-paths-large vt-check-final-large power-breakdown-large

# Run both levels' sign-off and the own checks, and fail after all have run
# The top's levels check reads the partition's report, so the partition's run
# goes first. A failing run does not stop the next, so that every failure of
# the derivative is listed in one pass.
signoff-large: views-cls_pipe_large
	@failed=""; \
	$(MAKE) --no-print-directory signoff-cls_pipe_large || failed="$$failed cls_pipe_large"; \
	$(MAKE) --no-print-directory final-ermera_cls_large || failed="$$failed final-ermera_cls_large"; \
	$(MAKE) --no-print-directory signoff-ermera_cls_large || failed="$$failed ermera_cls_large"; \
	$(MAKE) --no-print-directory signoff-checks-large || failed="$$failed own-checks"; \
	test -z "$$failed" || { echo "signoff-large: failed:$$failed"; exit 1; }; \
	echo "signoff-large: both levels and every own check passed"

# Own checks after the sign-off runs, in this order
# Other make files add theirs with SIGNOFF_LARGE_EXTRA_CHECKS += TARGET.
SIGNOFF_LARGE_CHECKS = signoff-paths-large vt-check-final-large check-ermera_cls_large bench-fourstate-large bench-enables-large \
  bench-ports-large bench-gates-large vectors-check-large power-breakdown-large $(SIGNOFF_LARGE_EXTRA_CHECKS)

signoff-checks-large:
	@failed=""; for check in $(SIGNOFF_LARGE_CHECKS); do \
	  echo "signoff-large: own check $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	test -z "$$failed" || { echo "signoff-large: own checks failed:$$failed"; exit 1; }; \
	echo "signoff-large: every own check passed"

# Worst paths of both sign-off runs, split into clocks, cells and wires
signoff-paths-large:
	@mkdir -p $(BUILD)/paths
	$(PYTHON) scripts/path_split.py --signoff $(BUILD)/signoff_cls_pipe_large --signoff $(BUILD)/signoff_ermera_cls_large \
	  --out $(BUILD)/paths/signoff_paths_large.txt

# Threshold mix of both final levels
vt-check-final-large:
	$(PYTHON) scripts/cell_count.py $(LARGE_FINAL).def --stage final --max-slvt 25
	$(PYTHON) scripts/cell_count.py --lef $(TOP_LARGE_BUILD)/lef $(TOP_LARGE_FINAL).def --stage final --max-slvt 25

# Power of both levels at the workload, split by unit and cell class, with no goal
power-breakdown-large:
	@mkdir -p $(BUILD)/power
	$(PYTHON) scripts/power_breakdown.py $(BUILD)/signoff_cls_pipe_large --limits signoff/cls_pipe_large.limits.toml \
	  -o $(BUILD)/power/cls_pipe_large.rst
	$(PYTHON) scripts/power_breakdown.py $(BUILD)/signoff_ermera_cls_large --partition $(BUILD)/signoff_cls_pipe_large \
	  -o $(BUILD)/power/ermera_cls_large.rst
