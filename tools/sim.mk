# Testbench runs in Verilator and the four-state simulator

BENCH_DESIGN ?= design.json
BENCH_DIR = $(BUILD)/bench
BENCH_LOGS = $(BENCH_DIR)/$(basename $(notdir $(BENCH_DESIGN)))
BENCH_MODELS = sim/fakeram_256x64.sv sim/fakeram_256x128.sv sim/ICGx1_ASAP7_75t_R.sv
BENCH_DEFINES = $(addprefix +define+,$(shell python3 scripts/design_field.py $(BENCH_DESIGN) defines))
BENCH_PERIOD = $(shell python3 scripts/design_field.py $(BENCH_DESIGN) clocks.0.period_ns)
BENCH_TOP = $(shell python3 scripts/design_field.py $(BENCH_DESIGN) bench.top)
BENCH_SOURCES = $(shell python3 scripts/design_field.py $(BENCH_DESIGN) files) $(BENCH_MODELS) \
	$(shell python3 scripts/design_field.py $(BENCH_DESIGN) bench.files)
BENCH_BINARY = $(BENCH_DIR)/obj_$(BENCH_TOP)/V$(BENCH_TOP)

.PHONY: bench bench-build bench-fourstate

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_SOURCES) $(BENCH_DESIGN)
	@mkdir -p $(BENCH_DIR)
	@echo "bench: building $(BENCH_TOP) in Verilator"
	verilator --binary --timing -j 4 --threads 1 -Wno-fatal --top-module $(BENCH_TOP) \
		-Mdir $(BENCH_DIR)/obj_$(BENCH_TOP) $(BENCH_DEFINES) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
		|| { tail -30 $(BENCH_DIR)/build.log; exit 1; }

# Every run of the design file's bench, with its clock period appended as sign-off does.
# The design files of the speed grades differ in the period alone, so they share
# the binary and keep their logs apart.
bench: $(BENCH_BINARY)
	@test -n "$(BENCH_PERIOD)" || { echo "bench: no clock period in $(BENCH_DESIGN)"; exit 1; }
	@mkdir -p $(BENCH_LOGS)
	@echo "bench: runs of $(BENCH_DESIGN) at $(BENCH_PERIOD) ns"
	@python3 scripts/design_field.py $(BENCH_DESIGN) bench.plusargs | { \
	failed=0; number=0; \
	while read -r arguments; do \
		number=$$((number + 1)); \
		log=$(BENCH_LOGS)/run$$number.log; \
		start=$$(date +%s%N); \
		timeout 120 $(BENCH_BINARY) $$arguments +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
		code=$$?; \
		milliseconds=$$((($$(date +%s%N) - start) / 1000000)); \
		last=$$(grep -v '^- ' $$log | tail -1); \
		if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
			verdict=PASS; \
		else \
			verdict=FAIL; failed=$$((failed + 1)); \
		fi; \
		printf 'bench: %-4s %6d ms  %s  (%s)\n' $$verdict $$milliseconds "$$arguments" $$log; \
		grep '^FIGURE' $$log | sed 's/^/bench:     /'; \
	done; \
	echo "bench: $$((number - failed)) passed, $$failed failed at $(BENCH_PERIOD) ns"; \
	[ $$failed -eq 0 ]; }

# Short four-state run: no control output may be unknown once the reset has acted
# The check is bound into the bench's top and into every partition, and each
# copy prints one summary when the run ends. RTL_DIR names another copy of the
# RTL, outside the repository, to see the check fail on it.
RTL_DIR ?= rtl
FOURSTATE_CHECK = tb/cls_fourstate_check.sv
FOURSTATE_DIR = $(BENCH_DIR)/fourstate/$(basename $(notdir $(BENCH_DESIGN)))
FOURSTATE_BIND = $(FOURSTATE_DIR)/fourstate_bind.sv
FOURSTATE_SOURCES = $(patsubst rtl/%,$(RTL_DIR)/%,$(BENCH_SOURCES)) $(FOURSTATE_CHECK) $(FOURSTATE_BIND)
# One summary from the bench's top and one from each of the 8 partitions
FOURSTATE_SUMMARIES = 9
FOURSTATE_SECONDS = 300

.PHONY: bench-fourstate-release bench-fourstate-large

bench-fourstate:
	@test -s $(FOURSTATE_CHECK) || { echo "bench-fourstate: FAIL, no check $(FOURSTATE_CHECK)"; exit 1; }
	@test -s $(RTL_DIR)/cls_cfg_decoder.sv || { echo "bench-fourstate: FAIL, no RTL in $(RTL_DIR)"; exit 1; }
	@test -n "$(BENCH_TOP)" || { echo "bench-fourstate: FAIL, no bench top in $(BENCH_DESIGN)"; exit 1; }
	@mkdir -p $(FOURSTATE_DIR)
	@printf '%s\n' '// Four-state check of the bench top' '' \
	  'bind $(BENCH_TOP) cls_fourstate_check u_fourstate_check (.*);' > $(FOURSTATE_BIND)
	@printf '%s\n' $(BENCH_DEFINES) $(abspath $(FOURSTATE_SOURCES)) > $(FOURSTATE_DIR)/sources.f
	@echo "bench-fourstate: four-state run of +test=smoke of $(BENCH_DESIGN) on the RTL of $(RTL_DIR)"
	@cd $(FOURSTATE_DIR) && start=$$(date +%s%N); \
	timeout $(FOURSTATE_SECONDS) poppy sim -f sources.f --top $(BENCH_TOP) --seed 1 \
	  +test=smoke +seed=11 +period_ns=$(BENCH_PERIOD) > run.log 2>&1; \
	code=$$?; milliseconds=$$((($$(date +%s%N) - start) / 1000000)); \
	grep -v '^- ' run.log | tail -4 | sed 's/^/bench-fourstate:   /'; \
	grep '^- fourstate-check: ' run.log | grep -v ': PASS, ' | sed 's/^- /bench-fourstate:   /'; \
	summaries=$$(grep -c '^- fourstate-check: ' run.log); \
	passed=$$(grep -c '^- fourstate-check: .*PASS, ' run.log); \
	grep '^- fourstate-check: PASS, ' run.log | sed 's/^- /bench-fourstate:   /'; \
	echo "bench-fourstate: $$passed of $$summaries summaries pass, $(FOURSTATE_SUMMARIES) expected, exit $$code in $$milliseconds ms"; \
	[ $$code -eq 124 ] && echo "bench-fourstate: FAIL, no end after $(FOURSTATE_SECONDS) s"; \
	if [ $$code -eq 0 ] && [ "$$(grep -v '^- ' run.log | tail -1)" = "BENCH PASS" ] && \
	   [ $$summaries -eq $(FOURSTATE_SUMMARIES) ] && [ $$passed -eq $(FOURSTATE_SUMMARIES) ]; then \
	  echo "bench-fourstate: PASS, no control output unknown after reset ($(FOURSTATE_DIR)/run.log)"; \
	else \
	  echo "bench-fourstate: FAIL ($(FOURSTATE_DIR)/run.log)"; exit 1; \
	fi

# Release 2.0's top and the large-table derivative's
bench-fourstate-release:
	@$(MAKE) --no-print-directory bench-fourstate BENCH_DESIGN=design.json

bench-fourstate-large:
	@$(MAKE) --no-print-directory bench-fourstate BENCH_DESIGN=designs/ermera_cls_large.json
