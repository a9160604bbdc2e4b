# Tools of the flow

SYNTHESIS ?= gatesyn
LAYOUT ?= /usr/local/bin/laypnr
EQUIVALENCE ?= eqcheck

# Synthesis reads tools/synth.tcl, with the level's settings in the environment
SYNTH_SCRIPT = tools/synth.tcl
SYNTHESIZE = $(SYNTHESIS) $(SYNTH_SCRIPT)

# The layout flow runs its OpenROAD scripts in the place and route tool
OPENROAD_EXE = $(LAYOUT)

# The router's own command that keeps the clock trunk on M7
export TRUNK_LAYER_HOOK = $(abspath tools/trunk_layers.tcl)

# Equivalence of the placed partition with its RTL
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the build folder's real path with its inputs one folder below. Scan is
# held off, and scan_out, which the RTL ties low, is taken off both sides.
PIPE_EQUIVALENCE = $(realpath $(BUILD))/cls_pipe/equivalence
SYNTH_LIBRARIES = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*)) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

.PHONY: equivalence-cls_pipe
equivalence-cls_pipe: place-cls_pipe
	@echo "equivalence: placed cls_pipe against its RTL"
	@rm -rf $(PIPE_EQUIVALENCE) && mkdir -p $(PIPE_EQUIVALENCE)/in
	@$(SYNTHESIS) ref --top cls_pipe $(addprefix --lib ,$(SYNTH_LIBRARIES)) --remove-port scan_out \
	  -o $(PIPE_EQUIVALENCE)/in/reference.v $(PIPE_RTL) > $(PIPE_EQUIVALENCE)/reference.log 2>&1 \
	  || (tail -20 $(PIPE_EQUIVALENCE)/reference.log; exit 1)
	@$(PYTHON) scripts/netlist_for_equivalence.py $(PIPE_PLACED).v $(PIPE_EQUIVALENCE)/in/placed.v \
	  --drop-port scan_out --drop-cells 'TAPCELL*'
	@cp -r $(PIPE_SYNTH)/stages $(PIPE_EQUIVALENCE)/in/stages
	@printf '%s\n' \
	  "input_paths:" "  - ['in/reference.v', 'in/reference.v.boxes']" "  - ['in/placed.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: 'cls_pipe'" "verilog_design2_top: 'cls_pipe'" \
	  "liberty_files: [$(call commas,$(foreach library,$(SYNTH_LIBRARIES),'$(library)'))]" \
	  "mode: replace" "golden_x: free" "coarse_cells: true" "clock: ['clk']" \
	  "constants: {scan_en: 0}" "hints: ['in/stages']" "budget_wall_s: 1800" \
	  "report_json: report.json" "log_file: equivalence.log" > $(PIPE_EQUIVALENCE)/job.yaml
	@cd $(PIPE_EQUIVALENCE) && $(EQUIVALENCE) --config job.yaml

ci-flow: equivalence-cls_pipe

# Clock tree bound
# The tree builder trades skew for slack unless it is bounded. 25 ps keeps the
# port registers inside the 30 ps that the partition's budgets allow.
CTS_SKEW_ARGS = -max_skew 25
