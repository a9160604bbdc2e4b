# Bus plan and IR sum of the routed levels

# Name the run that routed the top, because the document cites it. A copy of
# that run's files can stand in with BUS_PLAN_DEF and the like.
BUS_PLAN_RUN ?= ermera_cls_route_9
BUS_PLAN_DEF ?= $(TOP_FINAL).def
BUS_PLAN_NETLIST ?= $(TOP_FINAL).v
BUS_PLAN_SYNTH ?= $(TOP_NETLIST)
BUS_PLAN_LEF ?= $(PIPE_FINAL_VIEWS)/cls_pipe.lef
BUS_PLAN_CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
BUS_PLAN_DOC = doc/bus_plan.rst

.PHONY: bus-plan ir-sum

# Write the bus plan from the routed top
# Nothing here rebuilds a layout: the target reads what the last routing left,
# and fails where a file is missing.
bus-plan:
	$(PYTHON) scripts/bus_plan.py --def $(BUS_PLAN_DEF) --netlist $(BUS_PLAN_NETLIST) \
	  --synthesized $(BUS_PLAN_SYNTH) --partition-lef $(BUS_PLAN_LEF) --cell-lef $(BUS_PLAN_CELL_LEFS) \
	  --build $(BUILD)/ermera_cls --run $(BUS_PLAN_RUN) -o $(BUS_PLAN_DOC)

# Add the two levels' static IR drops per rail, each grade from its own
# sign-off reports, which ran the power at the grade's period
IR_LIMIT_PCT = 3.0

ir-sum:
	@+$(call each_grade,ir-sum)

ir-sum-%:
	$(PYTHON) scripts/ir_sum.py --limit $(IR_LIMIT_PCT) --grade $* --period-ns $(call grade_period,$*) \
	  --partition $(BUILD)/signoff_cls_pipe$(call grade_suffix,$*)/report.json \
	  --top $(BUILD)/signoff_ermera_cls$(call grade_suffix,$*)/report.json
