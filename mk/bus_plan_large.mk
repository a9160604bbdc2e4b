# Bus plan and pin order of the large-table derivative

# Name the run that routed the top, because the document cites it
BUS_PLAN_LARGE_RUN ?= ermera_cls_large_route_4
BUS_PLAN_LARGE_DEF ?= $(TOP_LARGE_FINAL).def
BUS_PLAN_LARGE_NETLIST ?= $(TOP_LARGE_FINAL).v
BUS_PLAN_LARGE_SYNTH ?= $(TOP_LARGE_NETLIST)
BUS_PLAN_LARGE_LEF ?= $(LARGE_FINAL_VIEWS)/cls_pipe_large.lef
BUS_PLAN_LARGE_DOC = doc/bus_plan_large.rst

# Take only the reset as control, because the decoder's valid for each instance
# reaches about 200 registers through its gates and the reset about 640. Release
# 2.0's bound of 64 would drop the request valid from its bus.
BUS_PLAN_LARGE_CONTROL_FANOUT = 400

.PHONY: bus-plan-large pin-order-large

# Write the bus plan from the routed top
# Nothing here rebuilds a layout, so a missing file fails the target.
bus-plan-large:
	$(PYTHON) scripts/bus_plan.py --def $(BUS_PLAN_LARGE_DEF) --netlist $(BUS_PLAN_LARGE_NETLIST) \
	  --synthesized $(BUS_PLAN_LARGE_SYNTH) --partition-lef $(BUS_PLAN_LARGE_LEF) --cell-lef $(BUS_PLAN_CELL_LEFS) \
	  --partition cls_pipe_large --title "Ermera-CLS large-table bus plan" --target bus-plan-large \
	  --control-fanout $(BUS_PLAN_LARGE_CONTROL_FANOUT) \
	  --build $(BUILD)/ermera_cls_large --run $(BUS_PLAN_LARGE_RUN) -o $(BUS_PLAN_LARGE_DOC)
	$(MAKE) --no-print-directory pin-order-large

# Compare the document's pin order of the spine edge with the routed partition's abstract
pin-order-large:
	$(PYTHON) scripts/check_pin_order.py --doc $(BUS_PLAN_LARGE_DOC) --lef $(BUS_PLAN_LARGE_LEF)

SIGNOFF_LARGE_EXTRA_CHECKS += bus-plan-large
