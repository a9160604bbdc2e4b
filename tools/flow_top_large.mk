# Equivalence of the placed derivative top with its RTL

# The partitions are black boxes on both sides, compared at their pins. Scan is
# held off, and scan_out, which the RTL ties low, is taken off both sides.
TOP_LARGE_EQUIVALENCE = $(realpath $(BUILD))/ermera_cls_large/equivalence

.PHONY: equivalence-ermera_cls_large
equivalence-ermera_cls_large: place-ermera_cls_large
	@echo "equivalence: placed ermera_cls_large against its RTL"
	@rm -rf $(TOP_LARGE_EQUIVALENCE) && mkdir -p $(TOP_LARGE_EQUIVALENCE)/in
	@$(SYNTHESIS) ref --top ermera_cls_large $(addprefix --lib ,$(SYNTH_LIBRARIES)) --blackbox cls_pipe_large \
	  --remove-port scan_out -o $(TOP_LARGE_EQUIVALENCE)/in/reference.v $(TOP_LARGE_RTL) \
	  > $(TOP_LARGE_EQUIVALENCE)/reference.log 2>&1 || (tail -20 $(TOP_LARGE_EQUIVALENCE)/reference.log; exit 1)
	@$(PYTHON) scripts/netlist_for_equivalence.py $(TOP_LARGE_PLACED).v $(TOP_LARGE_EQUIVALENCE)/in/placed.v \
	  --drop-port scan_out --drop-cells 'TAPCELL*'
	@printf '%s\n' \
	  "input_paths:" "  - ['in/reference.v', 'in/reference.v.boxes']" "  - ['in/placed.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: 'ermera_cls_large'" "verilog_design2_top: 'ermera_cls_large'" \
	  "liberty_files: [$(call commas,$(foreach library,$(SYNTH_LIBRARIES),'$(library)'))]" \
	  "mode: replace" "golden_x: free" "coarse_cells: true" "clock: ['clk']" \
	  "constants: {scan_en: 0}" "budget_wall_s: 1200" \
	  "report_json: report.json" "log_file: equivalence.log" > $(TOP_LARGE_EQUIVALENCE)/job.yaml
	@cd $(TOP_LARGE_EQUIVALENCE) && $(EQUIVALENCE) --config job.yaml

ci-top: equivalence-ermera_cls_large
