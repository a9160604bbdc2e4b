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

# Write a grade's design file with the RTL of RTL_DIR and the check added to
# the bench's files, and the runs of another design file if one is given. The
# file is rewritten only when it changes, so that both grades share one build.
define bench_check_design_script
import json, os, sys
source, output, rtl, check = sys.argv[1:5]
design = json.load(open(source))
moved = lambda files: [os.path.join(rtl, name[4:]) if name.startswith("rtl/") else name for name in files]
design["files"] = moved(design["files"])
design["bench"]["files"] = moved(design["bench"]["files"]) + [check]
if len(sys.argv) > 5:
    design["bench"]["plusargs"] = json.load(open(sys.argv[5]))["bench"]["plusargs"]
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
    -Mdir $(2) $$($(PYTHON) scripts/design_field.py $(1) files) $(BENCH_MODELS) \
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
