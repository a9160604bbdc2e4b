# Equivalence of the placed top with its RTL

# The partitions are black boxes on both sides, compared at their pins. Scan is
# held off, and scan_out, which the RTL ties low, is taken off both sides.
TOP_EQUIVALENCE = $(realpath $(BUILD))/ermera_cls/equivalence

.PHONY: equivalence-ermera_cls
equivalence-ermera_cls: place-ermera_cls
	@echo "equivalence: placed ermera_cls against its RTL"
	@rm -rf $(TOP_EQUIVALENCE) && mkdir -p $(TOP_EQUIVALENCE)/in
	@$(SYNTHESIS) ref --top ermera_cls $(addprefix --lib ,$(SYNTH_LIBRARIES)) --blackbox cls_pipe --remove-port scan_out \
	  -o $(TOP_EQUIVALENCE)/in/reference.v $(TOP_RTL) > $(TOP_EQUIVALENCE)/reference.log 2>&1 \
	  || (tail -20 $(TOP_EQUIVALENCE)/reference.log; exit 1)
	@$(PYTHON) scripts/netlist_for_equivalence.py $(TOP_PLACED).v $(TOP_EQUIVALENCE)/in/placed.v \
	  --drop-port scan_out --drop-cells 'TAPCELL*'
	@printf '%s\n' \
	  "input_paths:" "  - ['in/reference.v', 'in/reference.v.boxes']" "  - ['in/placed.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: 'ermera_cls'" "verilog_design2_top: 'ermera_cls'" \
	  "liberty_files: [$(call commas,$(foreach library,$(SYNTH_LIBRARIES),'$(library)'))]" \
	  "mode: replace" "golden_x: free" "coarse_cells: true" "clock: ['clk']" \
	  "constants: {scan_en: 0}" "budget_wall_s: 1200" \
	  "report_json: report.json" "log_file: equivalence.log" > $(TOP_EQUIVALENCE)/job.yaml
	@cd $(TOP_EQUIVALENCE) && $(EQUIVALENCE) --config job.yaml

ci-top: equivalence-ermera_cls
