# Own checks bound into the testbench

# The sign-off command's bench may not reach inside the design under test, so
# these checks are bound here, in design files written into the build folder
# from each grade's design file. RTL_DIR names another copy of the RTL, outside
# the repository, to see a check fail on it.
RTL_DIR ?= rtl
BENCH_CHECKS_DIR = $(BUILD)/bench_checks

PORT_CHECK = tb/cls_pipe_port_check.sv
PORT_CHECK_RUNS = designs/cls_pipe.json
PORT_CHECK_DIR = $(BENCH_CHECKS_DIR)/ports
PORT_CHECK_BOUND = 8

GATE_CHECK = sim/cls_sram_gate_check.sv
GATE_CHECK_DIR = $(BENCH_CHECKS_DIR)/gates
# 22 SRAMs in each of the 8 partitions
GATE_CHECK_BOUND = 176

.PHONY: bench-ports bench-gates

# Write a grade's design file with the RTL of RTL_DIR and the checks (a comma
# separated list) added to the bench's files. Design files and sign-off
# configurations given after them replace its runs: a design file gives its
# bench's runs, and a configuration the runs of every further bench of the same
# top in it and its includes. The file is rewritten only when it changes, so
# that both grades share one build.
define bench_check_design_script
import json, os, sys, tomllib
source, output, rtl, checks = sys.argv[1:5]
design = json.load(open(source))
bench = design["bench"]

def further_runs(path):
    config = tomllib.load(open(path, "rb"))
    includes = config.get("include", [])
    runs = []
    for name in [includes] if isinstance(includes, str) else includes:
        runs += further_runs(name)
    for extra in config.get("extra_bench", []):
        if extra["top"] != bench["top"]:
            continue
        missing = [name for name in extra["files"] if name not in bench["files"]]
        if missing:
            sys.exit(f"{path}: a further bench of {extra['top']} reads {missing}, which {source} lacks")
        runs += extra["plusargs"]
    return runs

if len(sys.argv) > 5:
    runs = []
    for path in sys.argv[5:]:
        runs += json.load(open(path))["bench"]["plusargs"] if path.endswith(".json") else further_runs(path)
    bench["plusargs"] = runs
moved = lambda files: [os.path.join(rtl, name[4:]) if name.startswith("rtl/") else name for name in files]
design["files"] = moved(design["files"])
bench["files"] = moved(bench["files"]) + checks.split(",")
text = json.dumps(design, indent=2) + "\n"
if not os.path.exists(output) or open(output).read() != text:
    open(output, "w").write(text)
endef
export bench_check_design_script

# Count the instances of each module in the testbench as elaborated
define bench_check_count_script
import json, sys
tree = json.load(open(sys.argv[1]))

def cells(node):
    if isinstance(node, list):
        return [cell for item in node for cell in cells(item)]
    if not isinstance(node, dict):
        return []
    found = [node["modp"]] if node.get("type") == "CELL" else []
    return found + [cell for key, value in node.items() if key != "modp" for cell in cells(value)]

modules = {module["addr"]: module for module in tree["modulesp"]}
counts = {}

def visit(address):
    name = modules[address]["origName"]
    counts[name] = counts.get(name, 0) + 1
    for cell in cells(modules[address].get("stmtsp", [])):
        visit(cell)

for address, module in modules.items():
    if module["origName"] == sys.argv[2]:
        visit(address)
print(" ".join(str(counts.get(name, 0)) for name in sys.argv[3:]))
endef
export bench_check_count_script

# Elaborate the bench of a design file and print the instance counts of the
# modules named
bench_check_count = mkdir -p $(2) && \
  verilator --json-only --timing -Wno-fatal --top-module $$($(PYTHON) scripts/design_field.py $(1) bench.top) \
    -Mdir $(2) $$($(PYTHON) scripts/design_field.py $(1) defines | sed 's/^/+define+/') \
    $$($(PYTHON) scripts/design_field.py $(1) files) $(BENCH_MODELS) \
    $$($(PYTHON) scripts/design_field.py $(1) bench.files) > $(2)/elaborate.log 2>&1 \
  && $(PYTHON) -c "$$bench_check_count_script" $(2)/*.tree.json $$($(PYTHON) scripts/design_field.py $(1) bench.top) $(3)

# Fail at once if the check or the RTL is missing
bench_check_inputs = test -s $(2) || { echo "$(1): FAIL, no check $(2)"; exit 1; }; \
  test -s $(RTL_DIR)/cls_pipe.sv || { echo "$(1): FAIL, no RTL in $(RTL_DIR)"; exit 1; }

# Partition port check
# The partition's runs, with the port check bound into every cls_pipe of the
# top testbench, at each grade's period.
bench-ports:
	@$(call bench_check_inputs,bench-ports,$(PORT_CHECK))
	@mkdir -p $(PORT_CHECK_DIR)
	@$(foreach grade,$(GRADES),$(PYTHON) -c "$$bench_check_design_script" $(call grade_design,$(grade)) \
	  $(PORT_CHECK_DIR)/ports_$(grade).json $(RTL_DIR) $(PORT_CHECK) $(PORT_CHECK_RUNS) &&) true
	@echo "bench-ports: counting the port checks bound in the testbench of $(RTL_DIR)"
	@counts=$$($(call bench_check_count,$(PORT_CHECK_DIR)/ports_$(firstword $(GRADES)).json,$(PORT_CHECK_DIR)/elaborate,cls_pipe cls_pipe_port_check)) \
	  || { tail -20 $(PORT_CHECK_DIR)/elaborate/elaborate.log; echo "bench-ports: FAIL, the testbench does not elaborate"; exit 1; }; \
	set -- $$counts; \
	echo "bench-ports: $$2 port checks bound in $$1 partitions"; \
	[ "$$1" -eq $(PORT_CHECK_BOUND) ] && [ "$$2" -eq $(PORT_CHECK_BOUND) ] \
	  || { echo "bench-ports: FAIL, $(PORT_CHECK_BOUND) port checks must be bound"; exit 1; }
	@failed=""; \
	for grade in $(GRADES); do \
	  rm -rf $(PORT_CHECK_DIR)/ports_$$grade; \
	  $(MAKE) --no-print-directory bench BENCH_DESIGN=$(PORT_CHECK_DIR)/ports_$$grade.json BENCH_DIR=$(PORT_CHECK_DIR) \
	    || failed="$$failed $$grade"; \
	  for log in $$(ls -v $(PORT_CHECK_DIR)/ports_$$grade/run*.log); do \
	    grep -m 1 'u_port_check' $$log | sed "s|^|bench-ports: $$grade $$(basename $$log .log): |"; \
	  done; \
	done; \
	test -z "$$failed" || { echo "bench-ports: FAIL at$$failed"; exit 1; }; \
	echo "bench-ports: PASS, every partition run passes with the port check at every grade"

# SRAM clock gate check
# Every run of the top testbench, with the gate check bound into every SRAM
# wrapper, at each grade's period. Each run must end with a summary line from
# every SRAM.
bench-gates:
	@$(call bench_check_inputs,bench-gates,$(GATE_CHECK))
	@mkdir -p $(GATE_CHECK_DIR)
	@$(foreach grade,$(GRADES),$(PYTHON) -c "$$bench_check_design_script" $(call grade_design,$(grade)) \
	  $(GATE_CHECK_DIR)/gates_$(grade).json $(RTL_DIR) $(GATE_CHECK) &&) true
	@echo "bench-gates: counting the gate checks bound in the testbench of $(RTL_DIR)"
	@counts=$$($(call bench_check_count,$(GATE_CHECK_DIR)/gates_$(firstword $(GRADES)).json,$(GATE_CHECK_DIR)/elaborate,cls_pipe cls_sram_256x64 cls_sram_gate_check)) \
	  || { tail -20 $(GATE_CHECK_DIR)/elaborate/elaborate.log; echo "bench-gates: FAIL, the testbench does not elaborate"; exit 1; }; \
	set -- $$counts; \
	echo "bench-gates: $$3 gate checks bound on $$2 SRAMs in $$1 partitions"; \
	[ "$$2" -eq $(GATE_CHECK_BOUND) ] && [ "$$3" -eq $(GATE_CHECK_BOUND) ] \
	  || { echo "bench-gates: FAIL, $(GATE_CHECK_BOUND) gate checks must be bound"; exit 1; }
	@failed=""; \
	for grade in $(GRADES); do \
	  rm -rf $(GATE_CHECK_DIR)/gates_$$grade; missed=""; \
	  $(MAKE) --no-print-directory bench BENCH_DESIGN=$(GATE_CHECK_DIR)/gates_$$grade.json BENCH_DIR=$(GATE_CHECK_DIR) \
	    || missed=yes; \
	  for log in $$(ls -v $(GATE_CHECK_DIR)/gates_$$grade/run*.log); do \
	    summaries=$$(grep -c '^- gate-check: ' $$log); \
	    if [ "$$summaries" -eq $(GATE_CHECK_BOUND) ]; then \
	      grep '^- gate-check: ' $$log | awk -v run="$$grade $$(basename $$log .log)" \
	        '{ gated += $$4; enabled += $$7; cycles += $$11 } \
	         END { printf "bench-gates: %s: %d SRAMs, %d gated edges, %d enabled cycles of %d\n", run, NR, gated, enabled, cycles }'; \
	    else \
	      echo "bench-gates: $$log holds $$summaries SRAM summaries, not $(GATE_CHECK_BOUND)"; \
	      grep -m 1 'u_gate_check' $$log | sed 's/^/bench-gates:   /'; \
	      missed=yes; \
	    fi; \
	  done; \
	  [ -z "$$missed" ] || failed="$$failed $$grade"; \
	done; \
	test -z "$$failed" || { echo "bench-gates: FAIL at$$failed"; exit 1; }; \
	echo "bench-gates: PASS, every SRAM's clock rose exactly in its enabled cycles in every run at every grade"

# Design files and sign-off configurations of the large-table derivative,
# whose configurations add further runs of the same testbench
LARGE_CHECK_TOP = designs/ermera_cls_large.json
LARGE_CHECK_PIPE = designs/cls_pipe_large.json
LARGE_CHECK_TOP_RUNS = $(LARGE_CHECK_TOP) signoff/ermera_cls_large.toml
LARGE_CHECK_PIPE_RUNS = $(LARGE_CHECK_PIPE) signoff/cls_pipe_large.toml

# Fail at once if the derivative's design file or RTL is missing
bench_check_large_inputs = test -s $(LARGE_CHECK_TOP) || { echo "$(1): FAIL, no design file $(LARGE_CHECK_TOP)"; exit 1; }; \
  test -s $(RTL_DIR)/cls_pipe_large.sv || { echo "$(1): FAIL, no cls_pipe_large in $(RTL_DIR)"; exit 1; }

# Elaborate a check's design file and hold the instance counts of the modules
# named to the counts given: check, design file, folder, modules, counts
bench_check_bound = counts=$$($(call bench_check_count,$(2),$(3),$(4))) \
  || { tail -20 $(3)/elaborate.log; echo "$(1): FAIL, the testbench does not elaborate"; exit 1; }; \
  echo "$(1): instances of $(4): $$counts"; \
  [ "$$counts" = "$(5)" ] || { echo "$(1): FAIL, the testbench must hold $(5)"; exit 1; }

# Run the bench of a check's design file and hold each log to one summary line
# from every SRAM: check, design file, summary prefix, count, awk program of
# the sums, instance name of the check. A run that fails or lacks summaries
# sets missed.
bench_check_runs = rm -rf $(basename $(2)); missed=""; \
  $(MAKE) --no-print-directory bench BENCH_DESIGN=$(2) BENCH_DIR=$(patsubst %/,%,$(dir $(2))) || missed=yes; \
  logs=$$(ls -v $(basename $(2))/run*.log 2>/dev/null); \
  test -n "$$logs" || { echo "$(1): no run logs in $(basename $(2))"; missed=yes; }; \
  for log in $$logs; do \
    summaries=$$(grep -c '^- $(3): ' $$log); \
    if [ "$$summaries" -eq $(4) ]; then \
      grep '^- $(3): ' $$log | awk -v run="$(notdir $(basename $(2))) $$(basename $$log .log)" '$($(5))'; \
    else \
      echo "$(1): $$log holds $$summaries SRAM summaries, not $(4)"; missed=yes; \
    fi; \
    grep -v '^- ' $$log | grep -m 1 '$(6)' | sed 's/^/$(1):   /'; \
  done

# Write a generated source only when its text changes: file, then its lines
bench_check_source = mkdir -p $(dir $(1)) && printf '%s\n' $(2) > $(1).new && \
  { cmp -s $(1).new $(1) && rm $(1).new || mv $(1).new $(1); }

# SRAM enable check
# Every run of the top testbench with the enable check bound into every trie
# level and every partition: release 2.0 at each grade's period, and the
# derivative at its own. Each run must end with a summary line from every SRAM.
ENABLE_CHECK = sim/cls_sram_enable_check.sv
ENABLE_CHECK_DIR = $(BENCH_CHECKS_DIR)/enables
ENABLE_CHECK_LARGE_DIR = $(BENCH_CHECKS_DIR)/enables_large
ENABLE_CHECK_MODULES = cls_level cls_level_enable_check cls_table_enable_check cls_sram_enable_judge
# 20 level SRAMs and 2 action tables in each of the 8 partitions
ENABLE_CHECK_COUNTS = 8 80 80 8 176
ENABLE_CHECK_BOUND = 176
ENABLE_CHECK_SUM = { enabled += $$4; lookups += $$7; requests += $$10; cycles += $$12 } \
  END { printf "bench-enables: %s: %d SRAMs, %d enabled cycles of %d, %d lookup reads, %d requests\n", \
  run, NR, enabled, cycles, lookups, requests }

.PHONY: bench-enables bench-enables-grades bench-enables-large

bench-enables: bench-enables-grades bench-enables-large

bench-enables-grades:
	@$(call bench_check_inputs,bench-enables,$(ENABLE_CHECK))
	@mkdir -p $(ENABLE_CHECK_DIR)
	@$(foreach grade,$(GRADES),$(PYTHON) -c "$$bench_check_design_script" $(call grade_design,$(grade)) \
	  $(ENABLE_CHECK_DIR)/enables_$(grade).json $(RTL_DIR) $(ENABLE_CHECK) &&) true
	@echo "bench-enables: counting the enable checks bound in the testbench of $(RTL_DIR)"
	@$(call bench_check_bound,bench-enables,$(ENABLE_CHECK_DIR)/enables_$(firstword $(GRADES)).json,$(ENABLE_CHECK_DIR)/elaborate,cls_pipe $(ENABLE_CHECK_MODULES),$(ENABLE_CHECK_COUNTS))
	@failed=""; \
	for grade in $(GRADES); do \
	  $(call bench_check_runs,bench-enables,$(ENABLE_CHECK_DIR)/enables_$$grade.json,enable-check,$(ENABLE_CHECK_BOUND),ENABLE_CHECK_SUM,u_enable_check); \
	  [ -z "$$missed" ] || failed="$$failed $$grade"; \
	done; \
	test -z "$$failed" || { echo "bench-enables: FAIL at$$failed"; exit 1; }; \
	echo "bench-enables: PASS, every SRAM was enabled exactly in the cycles that needed it in every run at every grade"

bench-enables-large:
	@$(call bench_check_inputs,bench-enables-large,$(ENABLE_CHECK))
	@$(call bench_check_large_inputs,bench-enables-large)
	@mkdir -p $(ENABLE_CHECK_LARGE_DIR)
	@$(PYTHON) -c "$$bench_check_design_script" $(LARGE_CHECK_TOP) $(ENABLE_CHECK_LARGE_DIR)/enables_large.json \
	  $(RTL_DIR) $(ENABLE_CHECK) $(LARGE_CHECK_TOP_RUNS)
	@echo "bench-enables-large: counting the enable checks bound in the derivative's testbench of $(RTL_DIR)"
	@$(call bench_check_bound,bench-enables-large,$(ENABLE_CHECK_LARGE_DIR)/enables_large.json,$(ENABLE_CHECK_LARGE_DIR)/elaborate,cls_pipe_large $(ENABLE_CHECK_MODULES),$(ENABLE_CHECK_COUNTS))
	@$(call bench_check_runs,bench-enables-large,$(ENABLE_CHECK_LARGE_DIR)/enables_large.json,enable-check,$(ENABLE_CHECK_BOUND),ENABLE_CHECK_SUM,u_enable_check); \
	test -z "$$missed" || { echo "bench-enables-large: FAIL"; exit 1; }; \
	echo "bench-enables-large: PASS, every SRAM of the derivative was enabled exactly in the cycles that needed it in every run"

# Partition port check of the derivative
# The locked check is bound into every cls_pipe_large by a bind written here.
# The check's own bind also puts one into each partition's cls_pipe, whose
# ports are wired to the partition's, so 16 are bound.
PORT_CHECK_LARGE_DIR = $(BENCH_CHECKS_DIR)/ports_large
PORT_CHECK_LARGE_BIND = $(PORT_CHECK_LARGE_DIR)/cls_pipe_large_port_bind.sv

.PHONY: bench-ports-large

bench-ports-large:
	@$(call bench_check_inputs,bench-ports-large,$(PORT_CHECK))
	@$(call bench_check_large_inputs,bench-ports-large)
	@test -s $(LARGE_CHECK_PIPE) || { echo "bench-ports-large: FAIL, no design file $(LARGE_CHECK_PIPE)"; exit 1; }
	@$(call bench_check_source,$(PORT_CHECK_LARGE_BIND),'// Port check of the derivative' '' \
	  'bind cls_pipe_large cls_pipe_port_check u_port_check (.*);')
	@$(PYTHON) -c "$$bench_check_design_script" $(LARGE_CHECK_TOP) $(PORT_CHECK_LARGE_DIR)/ports_large.json \
	  $(RTL_DIR) $(PORT_CHECK),$(PORT_CHECK_LARGE_BIND) $(LARGE_CHECK_PIPE_RUNS)
	@echo "bench-ports-large: counting the port checks bound in the derivative's testbench of $(RTL_DIR)"
	@$(call bench_check_bound,bench-ports-large,$(PORT_CHECK_LARGE_DIR)/ports_large.json,$(PORT_CHECK_LARGE_DIR)/elaborate,cls_pipe_large cls_pipe cls_pipe_port_check,8 8 16)
	@rm -rf $(PORT_CHECK_LARGE_DIR)/ports_large; failed=""; \
	$(MAKE) --no-print-directory bench BENCH_DESIGN=$(PORT_CHECK_LARGE_DIR)/ports_large.json BENCH_DIR=$(PORT_CHECK_LARGE_DIR) \
	  || failed=yes; \
	for log in $$(ls -v $(PORT_CHECK_LARGE_DIR)/ports_large/run*.log); do \
	  grep -m 1 'u_port_check' $$log | sed "s|^|bench-ports-large: $$(basename $$log .log): |"; \
	done; \
	test -z "$$failed" || { echo "bench-ports-large: FAIL"; exit 1; }; \
	echo "bench-ports-large: PASS, every partition run of the derivative passes with the port check"

# SRAM clock gate check of the derivative
# The check binds itself into cls_sram_256x64, and a bind written here puts it
# into every cls_sram_256x128 as well.
GATE_CHECK_LARGE_DIR = $(BENCH_CHECKS_DIR)/gates_large
GATE_CHECK_LARGE_BIND = $(GATE_CHECK_LARGE_DIR)/cls_sram_256x128_gate_bind.sv
# 20 level SRAMs and 2 action tables in each of the 8 partitions
GATE_CHECK_LARGE_COUNTS = 8 160 16 176
GATE_CHECK_SUM = { gated += $$4; enabled += $$7; cycles += $$11 } \
  END { printf "bench-gates-large: %s: %d SRAMs, %d gated edges, %d enabled cycles of %d\n", run, NR, gated, enabled, cycles }

.PHONY: bench-gates-large

bench-gates-large:
	@$(call bench_check_inputs,bench-gates-large,$(GATE_CHECK))
	@$(call bench_check_large_inputs,bench-gates-large)
	@$(call bench_check_source,$(GATE_CHECK_LARGE_BIND),'// SRAM clock gate check of the derivative' '' \
	  'bind cls_sram_256x128 cls_sram_gate_check u_gate_check (' \
	  '  .clk         (clk),' '  .rst_n       (cls_pipe.rst_n),' '  .enable      (enable),' \
	  '  .test_enable (test_enable),' '  .macro_clk   (macro_clk)' ');')
	@$(PYTHON) -c "$$bench_check_design_script" $(LARGE_CHECK_TOP) $(GATE_CHECK_LARGE_DIR)/gates_large.json \
	  $(RTL_DIR) $(GATE_CHECK),$(GATE_CHECK_LARGE_BIND) $(LARGE_CHECK_TOP_RUNS)
	@echo "bench-gates-large: counting the gate checks bound in the derivative's testbench of $(RTL_DIR)"
	@$(call bench_check_bound,bench-gates-large,$(GATE_CHECK_LARGE_DIR)/gates_large.json,$(GATE_CHECK_LARGE_DIR)/elaborate,cls_pipe_large cls_sram_256x128 cls_sram_256x64 cls_sram_gate_check,$(GATE_CHECK_LARGE_COUNTS))
	@$(call bench_check_runs,bench-gates-large,$(GATE_CHECK_LARGE_DIR)/gates_large.json,gate-check,$(GATE_CHECK_BOUND),GATE_CHECK_SUM,u_gate_check); \
	test -z "$$missed" || { echo "bench-gates-large: FAIL"; exit 1; }; \
	echo "bench-gates-large: PASS, every SRAM's clock of the derivative rose exactly in its enabled cycles in every run"

# Run the enable check and the derivative's bound checks in CI and after sign-off
ci-function: bench-enables bench-ports-large bench-gates-large
SIGNOFF_EXTRA_CHECKS += bench-enables bench-ports-large bench-gates-large
