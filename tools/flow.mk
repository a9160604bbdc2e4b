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

# Equivalence of a placed netlist with its RTL
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the build folder's real path with its inputs one folder below. Scan is
# held off, and scan_out, which the RTL ties low, is taken off both sides. The
# arguments are the top, the folder, the libraries, further options of the
# reference, the RTL, the placed netlist, the synthesis stages given as hints
# (none for a top) and the time budget in seconds.
define equivalence_recipe
	@echo "equivalence: placed $(1) against its RTL"
	@rm -rf $(2) && mkdir -p $(2)/in
	@$(SYNTHESIS) ref --top $(1) $(addprefix --lib ,$(3)) $(4) --remove-port scan_out \
	  -o $(2)/in/reference.v $(5) > $(2)/reference.log 2>&1 || (tail -20 $(2)/reference.log; exit 1)
	@$(PYTHON) scripts/netlist_for_equivalence.py $(6) $(2)/in/placed.v --drop-port scan_out --drop-cells 'TAPCELL*'
	$(if $(7),@cp -r $(7) $(2)/in/stages)
	@printf '%s\n' \
	  "input_paths:" "  - ['in/reference.v', 'in/reference.v.boxes']" "  - ['in/placed.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(1)'" "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$(call commas,$(foreach library,$(3),'$(library)'))]" \
	  "mode: replace" "golden_x: free" "coarse_cells: true" "clock: ['clk']" \
	  "constants: {scan_en: 0}" $(if $(7),"hints: ['in/stages']") "budget_wall_s: $(8)" \
	  "report_json: report.json" "log_file: equivalence.log" > $(2)/job.yaml
	@cd $(2) && $(EQUIVALENCE) --config job.yaml
endef

PIPE_EQUIVALENCE = $(realpath $(BUILD))/cls_pipe/equivalence
SYNTH_LIBRARIES = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*)) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

.PHONY: equivalence-cls_pipe
equivalence-cls_pipe: place-cls_pipe
	$(call equivalence_recipe,cls_pipe,$(PIPE_EQUIVALENCE),$(SYNTH_LIBRARIES),,$(PIPE_RTL),$(PIPE_PLACED).v,$(PIPE_SYNTH)/stages,1800)

ci-flow: equivalence-cls_pipe

# Clock tree bound
# The tree builder trades skew for slack unless it is bounded. 25 ps keeps the
# port registers inside the 30 ps that the partition's budgets allow.
CTS_SKEW_ARGS = -max_skew 25
