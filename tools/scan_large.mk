# Scan shift simulation of the large-table derivative in the four-state simulator

SCAN_LARGE_MAX_LENGTH = 500
SCAN_LARGE_PIPE_NETLIST ?= $(LARGE_PLACED).v
SCAN_LARGE_PIPE_CHAINS ?= $(LARGE_BUILD)/scan_chains.json
SCAN_LARGE_TOP_NETLIST ?= $(TOP_LARGE_PLACED).v
SCAN_LARGE_TOP_CHAINS ?= $(TOP_LARGE_BUILD)/scan_chains.json
SCAN_LARGE_MODELS = $(abspath sim/ICGx1_ASAP7_75t_R.sv sim/ICGx8DC_ASAP7_75t_SL.sv sim/fakeram_256x128.sv \
  sim/fakeram_256x64.sv)

# Each bench has a folder named after its netlist, so the placed and the final
# netlists keep their runs apart
SCAN_LARGE_PIPE_RUN = cls_pipe_large/$(basename $(notdir $(SCAN_LARGE_PIPE_NETLIST)))
SCAN_LARGE_TOP_RUN = ermera_cls_large/$(basename $(notdir $(SCAN_LARGE_TOP_NETLIST)))

.PHONY: scan-shift-large scan-shift-large-final scan-shift-cls_pipe_large scan-shift-ermera_cls_large

scan-shift-large: scan-shift-cls_pipe_large scan-shift-ermera_cls_large

# The same benches on the final netlists, with the chain records of placement
scan-shift-large-final:
	@$(MAKE) --no-print-directory scan-shift-large SCAN_LARGE_PIPE_NETLIST=$(LARGE_FINAL).v \
	  SCAN_LARGE_TOP_NETLIST=$(TOP_LARGE_FINAL).v

# Partition: its own netlist, every chain through its flip-flops
scan-shift-cls_pipe_large: $(SCAN_CELLS)
	@echo "scan shift: cls_pipe_large from $(SCAN_LARGE_PIPE_NETLIST)"
	@$(PYTHON) scripts/scan_shift_bench.py --top cls_pipe_large --netlist $(SCAN_LARGE_PIPE_NETLIST) \
	  --chains $(SCAN_LARGE_PIPE_CHAINS) --max-length $(SCAN_LARGE_MAX_LENGTH) --out $(SCAN_DIR)/$(SCAN_LARGE_PIPE_RUN)
	@printf '%s\n' $(SCAN_CELLS) $(SCAN_LARGE_MODELS) $(SCAN_DIR)/$(SCAN_LARGE_PIPE_RUN)/physical_cells.v \
	  $(abspath $(SCAN_LARGE_PIPE_NETLIST)) $(SCAN_DIR)/$(SCAN_LARGE_PIPE_RUN)/scan_shift_tb.sv \
	  > $(SCAN_DIR)/$(SCAN_LARGE_PIPE_RUN)/sources.f
	@$(call scan_run,$(SCAN_LARGE_PIPE_RUN))

# Top: its netlist with eight copies of the partition's, so chains 0 to 63
# run from the top's scan ports through each copy and 64 to 71 over the top's
# own flip-flops
scan-shift-ermera_cls_large: $(SCAN_CELLS)
	@echo "scan shift: ermera_cls_large from $(SCAN_LARGE_TOP_NETLIST) and $(SCAN_LARGE_PIPE_NETLIST)"
	@$(PYTHON) scripts/scan_shift_bench.py --top ermera_cls_large --netlist $(SCAN_LARGE_TOP_NETLIST) \
	  --netlist $(SCAN_LARGE_PIPE_NETLIST) --chains $(SCAN_LARGE_TOP_CHAINS) \
	  --partition-chains $(SCAN_LARGE_PIPE_CHAINS) --max-length $(SCAN_LARGE_MAX_LENGTH) \
	  --out $(SCAN_DIR)/$(SCAN_LARGE_TOP_RUN)
	@printf '%s\n' $(SCAN_CELLS) $(SCAN_LARGE_MODELS) $(SCAN_DIR)/$(SCAN_LARGE_TOP_RUN)/physical_cells.v \
	  $(abspath $(SCAN_LARGE_PIPE_NETLIST) $(SCAN_LARGE_TOP_NETLIST)) $(SCAN_DIR)/$(SCAN_LARGE_TOP_RUN)/scan_shift_tb.sv \
	  > $(SCAN_DIR)/$(SCAN_LARGE_TOP_RUN)/sources.f
	@$(call scan_run,$(SCAN_LARGE_TOP_RUN))

SIGNOFF_LARGE_EXTRA_CHECKS += scan-shift-large scan-shift-large-final
