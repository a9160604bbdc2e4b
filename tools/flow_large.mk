# Equivalence of the placed cls_pipe_large with its RTL

# As for cls_pipe, the checker runs in the build folder's real path with its
# inputs one folder below. Scan is held off, and scan_out, which the RTL ties
# low, is taken off both sides. Both SRAMs are compared at their pins.
LARGE_EQUIVALENCE = $(realpath $(BUILD))/cls_pipe_large/equivalence
LARGE_EQUIVALENCE_LIBRARIES = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*)) \
  $(LARGE_MACRO_LIBS)

.PHONY: equivalence-cls_pipe_large
equivalence-cls_pipe_large: place-cls_pipe_large
	@echo "equivalence: placed cls_pipe_large against its RTL"
	@rm -rf $(LARGE_EQUIVALENCE) && mkdir -p $(LARGE_EQUIVALENCE)/in
	@$(SYNTHESIS) ref --top cls_pipe_large $(addprefix --lib ,$(LARGE_EQUIVALENCE_LIBRARIES)) $(addprefix -D ,$(LARGE_DEFINES)) \
	  --remove-port scan_out -o $(LARGE_EQUIVALENCE)/in/reference.v $(LARGE_RTL) \
	  > $(LARGE_EQUIVALENCE)/reference.log 2>&1 || (tail -20 $(LARGE_EQUIVALENCE)/reference.log; exit 1)
	@$(PYTHON) scripts/netlist_for_equivalence.py $(LARGE_PLACED).v $(LARGE_EQUIVALENCE)/in/placed.v \
	  --drop-port scan_out --drop-cells 'TAPCELL*'
	@cp -r $(LARGE_SYNTH)/stages $(LARGE_EQUIVALENCE)/in/stages
	@printf '%s\n' \
	  "input_paths:" "  - ['in/reference.v', 'in/reference.v.boxes']" "  - ['in/placed.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: 'cls_pipe_large'" "verilog_design2_top: 'cls_pipe_large'" \
	  "liberty_files: [$(call commas,$(foreach library,$(LARGE_EQUIVALENCE_LIBRARIES),'$(library)'))]" \
	  "mode: replace" "golden_x: free" "coarse_cells: true" "clock: ['clk']" \
	  "constants: {scan_en: 0}" "hints: ['in/stages']" "budget_wall_s: 1800" \
	  "report_json: report.json" "log_file: equivalence.log" > $(LARGE_EQUIVALENCE)/job.yaml
	@cd $(LARGE_EQUIVALENCE) && $(EQUIVALENCE) --config job.yaml

ci-flow: equivalence-cls_pipe_large
