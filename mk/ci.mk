# Continuous integration

SIGNOFF_CORES ?= 8
CI_DIR = $(BUILD)/ci

.PHONY: ci ci-function ci-top early-ermera_cls

ci: ci-function ci-flow ci-top
	@echo "ci: every check passed"

# Testbench, mutants and coverage at both levels
# The vector file must hold what the reference model writes. The partition's
# port check and the SRAM clock gate check are bound outside the sign-off bench,
# so they run as targets of their own.
ci-function: vectors-check
	@mkdir -p $(CI_DIR)
	signoff run signoff/cls_pipe.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(CI_DIR)/function_cls_pipe
	signoff run signoff/ermera_cls.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(CI_DIR)/function_ermera_cls
	$(MAKE) --no-print-directory bench-ports bench-gates

# The large-table derivative's testbench, mutants and coverage at both levels
ci-function: ci-function-large

.PHONY: ci-function-large
ci-function-large:
	@mkdir -p $(CI_DIR)
	signoff run signoff/cls_pipe_large.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(CI_DIR)/function_cls_pipe_large
	signoff run signoff/ermera_cls_large.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(CI_DIR)/function_ermera_cls_large

# Top floorplan and its constraints on the placed layout
ci-top: check-ermera_cls early-ermera_cls

early-ermera_cls: place-ermera_cls
	signoff run signoff/ermera_cls.toml --early $(TOP_PLACED).def --out $(BUILD)/signoff_early_top

# Threshold mix of both placed levels
.PHONY: vt-check vt-check-final
vt-check: place-cls_pipe place-ermera_cls
	$(PYTHON) scripts/cell_count.py $(PIPE_PLACED).def --stage placed --max-slvt 25
	$(PYTHON) scripts/cell_count.py --lef $(TOP_BUILD)/lef $(TOP_PLACED).def --stage placed --max-slvt 25

# Threshold mix of both final levels, the stage that sign-off counts. CI routes
# no level, so only make signoff runs it.
vt-check-final: final-cls_pipe final-ermera_cls
	$(PYTHON) scripts/cell_count.py $(PIPE_FINAL).def --stage final --max-slvt 25
	$(PYTHON) scripts/cell_count.py --lef $(TOP_BUILD)/lef $(TOP_FINAL).def --stage final --max-slvt 25

ci-top: vt-check

# Scan shift through every chain of both placed levels
.PHONY: ci-scan
ci-scan: place-cls_pipe place-ermera_cls
	$(MAKE) --no-print-directory scan-shift

ci: ci-scan

# Four-state runs of both tops, with no control output unknown after reset
.PHONY: ci-fourstate
ci-fourstate: bench-fourstate-release bench-fourstate-large

ci: ci-fourstate

# Speed grades
# Each grade has its own design file and sign-off configurations. The names of
# release 1.0 stay with 1g2, and 1g3's carry the suffix _1g3.
GRADES = 1g2 1g3
GRADE_SUFFIX_1g2 =
GRADE_SUFFIX_1g3 = _1g3
GRADE_DESIGN_1g2 = design.json
GRADE_DESIGN_1g3 = designs/ermera_cls_1g3.json
grade_design = $(or $(GRADE_DESIGN_$(1)),$(error no design file for the speed grade '$(1)'; the grades are $(GRADES)))
grade_period = $(shell $(PYTHON) scripts/design_field.py $(call grade_design,$(1)) clocks.0.period_ns)
grade_suffix = $(if $(call grade_design,$(1)),$(GRADE_SUFFIX_$(1)))

# Run a target once for each grade, and fail after all have run if any failed
each_grade = failed=""; for grade in $(GRADES); do \
  $(MAKE) --no-print-directory $(1)-$$grade || failed="$$failed $$grade"; done; \
  test -z "$$failed" || { echo "$(1): failed at$$failed"; exit 1; }

# Sign-off of every level built to GDS, and the project's own scripts
# Release 2.0's levels at both grades go first, then the large-table
# derivative's. A failure of one does not stop the other.
.PHONY: signoff signoff-release signoff-checks
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory signoff-release || failed="$$failed release-2.0"; \
	$(MAKE) --no-print-directory signoff-large || failed="$$failed large-table-derivative"; \
	test -z "$$failed" || { echo "signoff: failed:$$failed"; exit 1; }; \
	echo "signoff: every level and every own check passed"

# Release 2.0 at both grades
# The top takes its views from the routed partition, which a second make call sees.
# Sign-off compares the committed views with the hand-off views built first. The
# top's levels check reads the partition's report of the same grade, so each
# partition run ends before its grade's top run starts. The tops' runs go one
# after the other, because two side by side do not fit in memory, and 1g2, which
# every layout must pass, runs first. A partition's run fits beside a top's, so
# the partition's 1g3 run goes beside the first top run.
signoff-release: views-cls_pipe
	$(MAKE) --no-print-directory handoff-files-cls_pipe
	$(MAKE) --no-print-directory signoff-cls_pipe
	$(MAKE) --no-print-directory final-ermera_cls sources-ermera_cls
	$(MAKE) --no-print-directory handoff-files-ermera_cls
	$(MAKE) --no-print-directory -j 2 signoff-ermera_cls signoff-cls_pipe_1g3
	$(MAKE) --no-print-directory signoff-ermera_cls_1g3
	$(MAKE) --no-print-directory signoff-checks

# Own checks after the sign-off runs, in this order
# Other make files add theirs with SIGNOFF_EXTRA_CHECKS += TARGET, which runs
# after this list. The variable is not set here, so the make files read before
# this one keep what they added.
SIGNOFF_CHECKS = signoff-paths ci-scan vt-check vt-check-final check-ermera_cls ir-sum flat-timing \
  port-budgets latency-netlist bench-grades bench-fourstate-release bench-ports bench-gates vectors-check bus-plan \
  handoff integration-tables $(SIGNOFF_EXTRA_CHECKS)

# Run every check, and fail after all have run if any failed
signoff-checks:
	@failed=""; for check in $(SIGNOFF_CHECKS); do \
	  echo "signoff: own check $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	test -z "$$failed" || { echo "signoff: own checks failed:$$failed"; exit 1; }; \
	echo "signoff: every own check passed"

.PHONY: signoff-cls_pipe_1g3 signoff-ermera_cls signoff-ermera_cls_1g3 sources-ermera_cls bench-grades
signoff-cls_pipe_1g3: final-cls_pipe
	signoff run signoff/cls_pipe_1g3.toml -j $(FLOW_THREADS) -D build_dir=$(BUILD) \
	  --out $(BUILD)/signoff_cls_pipe_1g3 $(SIGNOFF_FLAGS)

signoff-ermera_cls:
	signoff run signoff/ermera_cls.toml -j 12 -D build_dir=$(BUILD) --out $(BUILD)/signoff_ermera_cls $(SIGNOFF_FLAGS)

# The top's levels check reads the partition's sign-off of the same grade
signoff-ermera_cls_1g3:
	signoff run signoff/ermera_cls_1g3.toml -j 12 -D build_dir=$(BUILD) \
	  --out $(BUILD)/signoff_ermera_cls_1g3 $(SIGNOFF_FLAGS)

# Worst paths of every sign-off run, split into clocks, cells and wires
.PHONY: signoff-paths
SIGNOFF_RUNS = cls_pipe ermera_cls cls_pipe_1g3 ermera_cls_1g3
signoff-paths:
	@mkdir -p $(BUILD)/paths
	$(PYTHON) scripts/path_split.py $(foreach run,$(SIGNOFF_RUNS),--signoff $(BUILD)/signoff_$(run)) \
	  --out $(BUILD)/paths/signoff_paths.txt

# Regenerate the committed bump sources of the top's IR check
sources-ermera_cls: power-sources-ermera_cls
	cp $(TOP_BUILD)/power_sources.toml signoff/ermera_cls_sources.toml

# Every run of the testbench at each grade's period
bench-grades:
	@+$(call each_grade,bench-grade)

bench-grade-%:
	@$(MAKE) --no-print-directory bench BENCH_DESIGN=$(call grade_design,$*)
