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
FOURSTATE_DIR = $(BENCH_DIR)/fourstate

bench-fourstate:
	@mkdir -p $(FOURSTATE_DIR)
	@printf '%s\n' $(BENCH_DEFINES) $(abspath $(BENCH_SOURCES)) > $(FOURSTATE_DIR)/sources.f
	@echo "bench-fourstate: four-state run of +test=smoke"
	@cd $(FOURSTATE_DIR) && \
		poppy sim -f sources.f --top $(BENCH_TOP) --seed 1 \
		+test=smoke +seed=11 +period_ns=$(BENCH_PERIOD) > run.log 2>&1; \
		code=$$?; grep -v '^- ' run.log | tail -5; \
		[ $$code -eq 0 ] && [ "$$(grep -v '^- ' run.log | tail -1)" = "BENCH PASS" ]
