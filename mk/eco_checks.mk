# Own checks of release 1.2 (ECO 1)

# Each check reads the ECO's partition with release 1.1's top, whose layout the
# ECO leaves as it is, and writes into folders of its own, so that the released
# checks' folders are never touched. Nothing here runs a layout stage, and a
# missing input fails the check.
ECO1_CHECKS = $(abspath $(BUILD))/eco1_checks
ECO1_PIPE_DEF ?= $(PIPE_ECO)/final.def
ECO1_PIPE_VERILOG ?= $(PIPE_ECO)/final.v
ECO1_PIPE_SPEF ?= $(PIPE_ECO)/final.spef
ECO1_PIPE_VIEWS ?= $(PIPE_ECO_VIEWS)
ECO1_GATES ?= $(PIPE_ECO_REPORTS)/eco1_gates.tsv
ECO1_TOP_VERILOG ?= $(TOP_FINAL).v
ECO1_TOP_SPEF ?= $(TOP_FINAL).spef
ECO1_DESIGN_1g2 = designs/ermera_cls_eco1.json
ECO1_DESIGN_1g3 = designs/ermera_cls_eco1_1g3.json
eco1_design = $(or $(ECO1_DESIGN_$(1)),$(error no ECO 1 design file for the speed grade '$(1)'; the grades are $(GRADES)))
eco1_period = $(shell $(PYTHON) scripts/design_field.py $(call eco1_design,$(1)) clocks.0.period_ns)
eco1_report = $(BUILD)/signoff_$(1)_eco1$(call grade_suffix,$(2))/report.json

# Fail at the first input that is missing or empty
eco1_inputs = for file in $(2); do test -s $$file || { echo "$(1): FAIL, missing input $$file"; exit 1; }; done

ECO1_CHECK_TARGETS = eco1-slvt eco1-floorplan eco1-scan eco1-bus-plan \
  $(foreach grade,$(GRADES),eco1-ir-sum-$(grade) eco1-flat-timing-$(grade) eco1-port-budgets-$(grade) eco1-latency-$(grade))

.PHONY: eco1-checks eco1-slvt eco1-floorplan eco1-scan eco1-bus-plan eco1-ir-sum eco1-flat-timing \
  eco1-port-budgets eco1-latency eco1-selftest

# Run every check, and fail after all have run if any failed
eco1-checks:
	@failed=""; for check in $(ECO1_CHECK_TARGETS); do \
	  echo "eco1-checks: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	test -z "$$failed" || { echo "eco1-checks: FAIL at$$failed"; exit 1; }; \
	echo "eco1-checks: every check of release 1.2 passed"

eco1-ir-sum:
	@+$(call each_grade,eco1-ir-sum)

eco1-flat-timing:
	@+$(call each_grade,eco1-flat-timing)

eco1-port-budgets:
	@+$(call each_grade,eco1-port-budgets)

eco1-latency:
	@+$(call each_grade,eco1-latency)

# Threshold mix of the final partition
eco1-slvt:
	@$(call eco1_inputs,eco1-slvt,$(ECO1_PIPE_DEF))
	@$(PYTHON) scripts/cell_count.py $(ECO1_PIPE_DEF) --stage final --max-slvt 25

# Floorplan, scan and spare cells of the final partition
# The routed DEF carries no band blockages, so the bands come from the placed
# DEF. The spare gates that the ECO connected are read from its gate list, and
# every other spare must still be tied. The band check also holds the ECO's
# new wires off the bands.
eco1-floorplan:
	@$(call eco1_inputs,eco1-floorplan,$(ECO1_PIPE_DEF) $(PIPE_PLACED).def $(PIPE_BUILD)/scan_chains.json \
	  $(PIPE_NETLIST) $(ECO1_GATES))
	@$(PYTHON) scripts/check_floorplan.py --def $(ECO1_PIPE_DEF) --config $(PIPE_CONFIG) \
	  --chains $(PIPE_BUILD)/scan_chains.json --netlist $(PIPE_NETLIST) --bands-def $(PIPE_PLACED).def \
	  --eco-spares $(ECO1_GATES)
	@$(PYTHON) scripts/check_bands.py --def $(ECO1_PIPE_DEF) --bands $(PIPE_PLACED).def

# Scan shift through every chain
# The partition is the ECO's final netlist, whose chains are the placed ones.
# The top is its final netlist with eight copies of it.
eco1-scan:
	@$(call eco1_inputs,eco1-scan,$(ECO1_PIPE_VERILOG) $(ECO1_TOP_VERILOG) $(PIPE_BUILD)/scan_chains.json \
	  $(TOP_BUILD)/scan_chains.json)
	@$(MAKE) --no-print-directory scan-shift SCAN_DIR=$(ECO1_CHECKS)/scan \
	  SCAN_PIPE_NETLIST=$(ECO1_PIPE_VERILOG) SCAN_TOP_NETLIST=$(ECO1_TOP_VERILOG)

# Bus plan of the unchanged top
# The plan is written again from the routed top with the ECO's abstract into
# a scratch file, which must equal the committed document byte for byte.
ECO1_BUS_PLAN = $(ECO1_CHECKS)/bus_plan.rst
ECO1_BUS_PLAN_COMMITTED ?= $(BUS_PLAN_DOC)

eco1-bus-plan:
	@$(call eco1_inputs,eco1-bus-plan,$(BUS_PLAN_DEF) $(BUS_PLAN_NETLIST) $(BUS_PLAN_SYNTH) \
	  $(ECO1_PIPE_VIEWS)/cls_pipe.lef $(ECO1_BUS_PLAN_COMMITTED))
	@mkdir -p $(ECO1_CHECKS) && rm -f $(ECO1_BUS_PLAN)
	@$(MAKE) --no-print-directory bus-plan BUS_PLAN_LEF=$(ECO1_PIPE_VIEWS)/cls_pipe.lef BUS_PLAN_DOC=$(ECO1_BUS_PLAN)
	@if cmp -s $(ECO1_BUS_PLAN) $(ECO1_BUS_PLAN_COMMITTED); then \
	  echo "eco1-bus-plan: PASS, $(ECO1_BUS_PLAN) equals $(ECO1_BUS_PLAN_COMMITTED)"; \
	else \
	  diff $(ECO1_BUS_PLAN_COMMITTED) $(ECO1_BUS_PLAN) | head -20; \
	  echo "eco1-bus-plan: FAIL, the bus plan written from the routed top differs from $(ECO1_BUS_PLAN_COMMITTED)"; \
	  exit 1; \
	fi

# IR drops of both levels added, from the ECO's sign-off reports of each grade
eco1-ir-sum-%:
	@$(PYTHON) scripts/ir_sum.py --limit $(IR_LIMIT_PCT) --grade $* --period-ns $(call eco1_period,$*) \
	  --partition $(call eco1_report,cls_pipe,$*) --top $(call eco1_report,ermera_cls,$*)

# Flat timing and the partition's budgets
# The flat sessions read the ECO's netlist and parasitics for all eight copies,
# and the budgets read its timing views.
eco1_flat_folder = $(ECO1_CHECKS)/flat_$(1)
eco1_budget_folder = $(ECO1_CHECKS)/budgets_$(1)
eco1_flat_sessions = $(PYTHON) scripts/flat_timing.py run --build $(call eco1_flat_folder,$(1)) \
  --grade $(1) --design $(call eco1_design,$(1)) --sta $(STA) --threads $(FLAT_THREADS) \
  --top-netlist $(ECO1_TOP_VERILOG) --top-spef $(ECO1_TOP_SPEF) \
  --pipe-netlist $(ECO1_PIPE_VERILOG) --pipe-spef $(ECO1_PIPE_SPEF) \
  --libs-slow "$(FLAT_LIBS_slow)" --libs-fast "$(FLAT_LIBS_fast)"

eco1-flat-timing-%:
	@$(call eco1_flat_sessions,$*)
	@$(PYTHON) scripts/flat_timing.py summary --build $(call eco1_flat_folder,$*)

eco1-port-budgets-%:
	@$(call eco1_inputs,eco1-port-budgets-$*,$(foreach corner,slow typical fast,$(ECO1_PIPE_VIEWS)/cls_pipe_$(corner).lib))
	@$(call eco1_flat_sessions,$*)
	@$(PYTHON) scripts/port_budgets.py --build $(call eco1_flat_folder,$*) --out $(call eco1_budget_folder,$*) \
	  --grade $* --design $(call eco1_design,$*) --sta $(STA) --jobs $(BUDGET_JOBS) \
	  --sram $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
	  $(foreach corner,slow typical fast,--cells-$(corner) "$(PIPE_FINAL_LIBS_$(corner))" \
	    --view-$(corner) $(ECO1_PIPE_VIEWS)/cls_pipe_$(corner).lib)

# Latency of every instance in RTL and netlist simulation
# The runs take the patched RTL and testbench of the grade's ECO design file,
# which stands in for the released one in a make of its own. The withdraw run
# also shows the new merge on every instance's netlist, and fails on release
# 1.1's partition.
ECO1_LATENCY_TESTS = lookup vectors withdraw

eco1-latency-%: eco1-copy
	@$(call eco1_inputs,eco1-latency-$*,$(ECO1_TOP_VERILOG) $(ECO1_PIPE_VERILOG) $(call eco1_design,$*))
	@$(MAKE) --no-print-directory latency-netlist-$* GRADE_DESIGN_$*=$(call eco1_design,$*) \
	  LATENCY_DIR=$(ECO1_CHECKS)/netlist_sim LATENCY_TOP_NETLIST=$(ECO1_TOP_VERILOG) \
	  LATENCY_PIPE_NETLIST=$(ECO1_PIPE_VERILOG) LATENCY_TESTS="$(ECO1_LATENCY_TESTS)"

# Extra DRC draws of the ECO's partition, and the part of the ECO's new wire that
# the windows of every draw judge (run drc_draws_2). Each draw is a sign-off DRC
# run of its own with another seed; the default draw is that of the partition's
# sign-off run, which must exist. This is a measurement, not a check of make
# signoff.
ECO1_DRC_SEEDS ?= 10 11 12 13 14 15
ECO1_DRC_JOBS ?= 3
ECO1_DRC_DIR = $(ECO1_CHECKS)/drc_draws
ECO1_DRC_DEFAULT ?= $(BUILD)/signoff_cls_pipe_eco1

.PHONY: eco1-drc-draws

eco1-drc-draws:
	@$(call eco1_inputs,eco1-drc-draws,$(PIPE_FINAL).def $(ECO1_PIPE_DEF) $(ECO1_DRC_DEFAULT)/drc/window0.gds)
	@mkdir -p $(ECO1_DRC_DIR)
	@for seed in $(ECO1_DRC_SEEDS); do \
	  signoff run signoff/cls_pipe_eco1.toml -j $(ECO1_DRC_JOBS) -D build_dir=$(BUILD) --only drc --seed $$seed \
	    --out $(ECO1_DRC_DIR)/seed$$seed > $(ECO1_DRC_DIR)/seed$$seed.log 2>&1; \
	  grep -q '^PASS  drc' $(ECO1_DRC_DIR)/seed$$seed.log || { cat $(ECO1_DRC_DIR)/seed$$seed.log; exit 1; }; \
	  grep '^PASS  drc' $(ECO1_DRC_DIR)/seed$$seed.log | sed "s/^/eco1-drc-draws: seed $$seed: /"; \
	done
	@$(PYTHON) scripts/drc_window_cover.py $(PIPE_FINAL).def $(ECO1_PIPE_DEF) $(ECO1_DRC_DEFAULT) \
	  $(foreach seed,$(ECO1_DRC_SEEDS),$(ECO1_DRC_DIR)/seed$(seed))

# See the checks' own logic fail on bad inputs
# Each case must fail and print the fault that was planted.
ECO1_BAD = $(ECO1_CHECKS)/bad
eco1_expect_fail = if $(2) > $(ECO1_BAD)/$(1).log 2>&1; then \
    echo "selftest: FAIL, $(1) passed a bad input"; tail -20 $(ECO1_BAD)/$(1).log; exit 1; \
  elif grep -q -- '$(3)' $(ECO1_BAD)/$(1).log; then \
    echo "selftest: $(1) failed as it should"; grep -- '$(3)' $(ECO1_BAD)/$(1).log | head -2 | sed 's/^/  /'; \
  else echo "selftest: FAIL, $(1) failed without '$(3)'"; tail -20 $(ECO1_BAD)/$(1).log; exit 1; fi
eco1_floorplan_with = $(PYTHON) scripts/check_floorplan.py --def $(ECO1_PIPE_DEF) --config $(PIPE_CONFIG) \
  --chains $(PIPE_BUILD)/scan_chains.json --bands-def $(PIPE_PLACED).def $(1)

eco1-selftest:
	@rm -rf $(ECO1_BAD) && mkdir -p $(ECO1_BAD)
	@sed '0,/486.4 x /s/486.4 x /486.5 x /' $(BUS_PLAN_DOC) > $(ECO1_BAD)/bus_plan_changed.rst
	@! cmp -s $(ECO1_BAD)/bus_plan_changed.rst $(BUS_PLAN_DOC) || { echo "selftest: FAIL, no figure changed"; exit 1; }
	@$(call eco1_expect_fail,bus_plan_changed,$(MAKE) --no-print-directory eco1-bus-plan \
	  ECO1_BUS_PLAN_COMMITTED=$(ECO1_BAD)/bus_plan_changed.rst,differs from)
	@$(call eco1_expect_fail,slvt_missing_def,$(MAKE) --no-print-directory eco1-slvt \
	  ECO1_PIPE_DEF=$(ECO1_BAD)/missing.def,missing input)
	@$(call eco1_expect_fail,floorplan_without_gate_list,$(call eco1_floorplan_with,),is not tied)
	@sed '$$d' $(ECO1_GATES) > $(ECO1_BAD)/gates_short.tsv
	@$(call eco1_expect_fail,floorplan_gate_left_out,$(call eco1_floorplan_with,--eco-spares $(ECO1_BAD)/gates_short.tsv),is not tied)
	@{ cat $(ECO1_GATES); printf 'range\tspare_channel_0_0_nand2_0\tNAND2x1_ASAP7_75t_L\tnand2\tnone\tnone\n'; } \
	  > $(ECO1_BAD)/gates_unused.tsv
	@$(call eco1_expect_fail,floorplan_unused_gate,$(call eco1_floorplan_with,--eco-spares $(ECO1_BAD)/gates_unused.tsv),is taken by the ECO but)
	@$(call eco1_expect_fail,floorplan_without_bands,$(PYTHON) scripts/check_floorplan.py --def $(ECO1_PIPE_DEF) \
	  --config $(PIPE_CONFIG) --chains $(PIPE_BUILD)/scan_chains.json --eco-spares $(ECO1_GATES),FAIL  0 of)
	@$(call eco1_expect_fail,flat_missing_spef,$(MAKE) --no-print-directory eco1-flat-timing-$(firstword $(GRADES)) \
	  ECO1_PIPE_SPEF=$(ECO1_BAD)/missing.spef,missing input)
	@$(call eco1_expect_fail,ir_sum_missing_report,$(MAKE) --no-print-directory eco1-ir-sum-$(firstword $(GRADES)) \
	  BUILD=$(ECO1_BAD),no report)
	@$(call eco1_expect_fail,latency_released_partition,$(MAKE) --no-print-directory eco1-latency-$(firstword $(GRADES)) \
	  ECO1_PIPE_VERILOG=$(PIPE_FINAL).v ECO1_CHECKS=$(ECO1_BAD)/latency,netlist withdraw 11: the testbench did not pass)
	@sed '0,/RECT  0 /s/RECT  0 /RECT  0.001 /' $(HANDOFF_PIPE)/cls_pipe.lef > $(ECO1_BAD)/cls_pipe_moved.lef
	@! cmp -s $(ECO1_BAD)/cls_pipe_moved.lef $(HANDOFF_PIPE)/cls_pipe.lef || { echo "selftest: FAIL, no shape moved"; exit 1; }
	@$(call eco1_expect_fail,abstract_moved,$(MAKE) --no-print-directory handoff-eco1-abstract \
	  HANDOFF_ECO_ABSTRACT_RELEASED=$(ECO1_BAD)/cls_pipe_moved.lef,differs from release 1.1)
	@$(call eco1_expect_fail,manifest_unknown_commit,$(PYTHON) scripts/handoff_manifest.py --handoff $(HANDOFF) \
	  --levels cls_pipe ermera_cls --grades $(GRADES) --variant eco1 --require .gds --grade-kinds .lib --release 1.2 \
	  --commit 0000000 --previous views/manifest.rst --first-release 1.1 -o $(ECO1_BAD)/manifest.rst,manifest: FAIL)
	@$(call eco1_expect_fail,manifest_missing_view,$(PYTHON) scripts/handoff_manifest.py --handoff $(HANDOFF) \
	  --levels cls_pipe ermera_cls --grades $(GRADES) 1g0 --variant eco1 --require .gds --grade-kinds .lib --release 1.2 \
	  --commit HEAD --previous views/manifest.rst --first-release 1.1 -o $(ECO1_BAD)/manifest.rst,has no 1g0 .lib file)
	@echo "selftest: every check of release 1.2 failed on its bad input"
