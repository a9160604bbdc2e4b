# Scan shift simulation of the placed netlists in the four-state simulator

SCAN_DIR = $(abspath $(BUILD))/scan
SCAN_CELLS = $(SCAN_DIR)/cells.v
SCAN_TIMEOUT = 600
SCAN_CPUS = 0-3
SCAN_CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
SCAN_PIPE_NETLIST ?= $(PIPE_PLACED).v
SCAN_PIPE_CHAINS ?= $(PIPE_BUILD)/scan_chains.json
SCAN_TOP_NETLIST ?= $(TOP_PLACED).v
SCAN_TOP_CHAINS ?= $(TOP_BUILD)/scan_chains.json
SCAN_MODELS = $(abspath sim/ICGx1_ASAP7_75t_R.sv sim/ICGx8DC_ASAP7_75t_SL.sv sim/fakeram_256x64.sv)

.PHONY: scan-shift scan-shift-cls_pipe scan-shift-ermera_cls

scan-shift: scan-shift-cls_pipe scan-shift-ermera_cls

# Cell models from the slow Liberty of every threshold. The clock gate has no
# function in Liberty and takes the project's own model.
$(SCAN_CELLS): $(SCAN_CELL_LIBS)
	@mkdir -p $(SCAN_DIR)
	@echo "scan shift: cell models from $(words $(SCAN_CELL_LIBS)) Liberty files"
	@test $(words $(SCAN_CELL_LIBS)) -eq 15 || { echo "scan shift: expected 15 Liberty files"; exit 1; }
	@yosys -q -l $(SCAN_DIR)/cells.log -p "$(foreach lib,$(SCAN_CELL_LIBS),read_liberty -ignore_miss_func $(lib);) \
	  write_verilog -noattr $@.tmp" && mv $@.tmp $@

# Partition: its own placed netlist, every chain through its flip-flops
scan-shift-cls_pipe: $(SCAN_CELLS)
	@echo "scan shift: cls_pipe from $(SCAN_PIPE_NETLIST)"
	@$(PYTHON) scripts/scan_shift_bench.py --top cls_pipe --netlist $(SCAN_PIPE_NETLIST) \
	  --chains $(SCAN_PIPE_CHAINS) --out $(SCAN_DIR)/cls_pipe
	@printf '%s\n' $(SCAN_CELLS) $(SCAN_MODELS) $(SCAN_DIR)/cls_pipe/physical_cells.v $(SCAN_PIPE_NETLIST) \
	  $(SCAN_DIR)/cls_pipe/scan_shift_tb.sv > $(SCAN_DIR)/cls_pipe/sources.f
	@$(call scan_run,cls_pipe)

# Top: its placed netlist with the eight copies of the placed partition, so
# chains 0 to 63 run from the top's scan ports through each copy
scan-shift-ermera_cls: $(SCAN_CELLS)
	@echo "scan shift: ermera_cls from $(SCAN_TOP_NETLIST) and $(SCAN_PIPE_NETLIST)"
	@$(PYTHON) scripts/scan_shift_bench.py --top ermera_cls --netlist $(SCAN_TOP_NETLIST) \
	  --netlist $(SCAN_PIPE_NETLIST) --chains $(SCAN_TOP_CHAINS) --partition-chains $(SCAN_PIPE_CHAINS) \
	  --out $(SCAN_DIR)/ermera_cls
	@printf '%s\n' $(SCAN_CELLS) $(SCAN_MODELS) $(SCAN_DIR)/ermera_cls/physical_cells.v $(SCAN_PIPE_NETLIST) \
	  $(SCAN_TOP_NETLIST) $(SCAN_DIR)/ermera_cls/scan_shift_tb.sv > $(SCAN_DIR)/ermera_cls/sources.f
	@$(call scan_run,ermera_cls)

# Run one bench, showing its progress, and pass only on exit 0 with its
# closing line
define scan_run
cd $(SCAN_DIR)/$(1) && rm -f run.log status && start=$$(date +%s); \
  { timeout $(SCAN_TIMEOUT) taskset -c $(SCAN_CPUS) poppy sim -f sources.f --top scan_shift_tb --seed 1 \
    -nospecify 2>&1; echo $$? > status; } | tee run.log | grep --line-buffered '^scan shift:\|^SCAN SHIFT'; \
  code=$$(cat status); \
  echo "scan shift: $(1) took $$(( $$(date +%s) - start )) s, exit $$code"; \
  if [ "$$code" = 124 ]; then echo "scan shift: $(1) timed out after $(SCAN_TIMEOUT) s"; fi; \
  [ "$$code" = 0 ] && grep -q '^SCAN SHIFT PASS' run.log || { echo "scan shift: $(1) FAILED, see $(SCAN_DIR)/$(1)/run.log"; exit 1; }
endef
