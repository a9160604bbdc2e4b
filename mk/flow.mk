# Layout flow of cls_pipe

FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8
OPENROAD_EXE ?= $(shell command -v openroad)
PYTHON ?= python3
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

comma := ,
empty :=
space := $(empty) $(empty)
commas = $(subst $(space),$(comma),$(strip $(1)))

PIPE_BUILD = $(abspath $(BUILD))/cls_pipe
PIPE_SYNTH = $(PIPE_BUILD)/synth
PIPE_NETLIST = $(PIPE_SYNTH)/cls_pipe.v
PIPE_RESULTS = $(PIPE_BUILD)/results/asap7/cls_pipe/base
PIPE_REPORTS = $(PIPE_BUILD)/reports/asap7/cls_pipe/base
PIPE_PLACED = $(PIPE_BUILD)/cls_pipe_placed
PIPE_CONFIG = flow/cls_pipe/config.mk
PIPE_SDC = constraints/cls_pipe_func.sdc
PIPE_RTL = $(sort $(wildcard rtl/*.sv))

.PHONY: synth-cls_pipe place-cls_pipe check-cls_pipe early-cls_pipe image-cls_pipe ci-flow

# Synthesis
# Each level is built on its own, so that its gates can be placed between its own
# SRAMs. Flat, the read-back OR of four levels was merged into the levels' word
# multiplexers, and every level's read data crossed the SRAM field.
PIPE_KEEP_MODULES = cls_level
PIPE_SYNTH_STAGE = cls_pipe.v+results.txt+stat.txt+estimate.txt:$(call commas,$(PIPE_RTL) $(SYNTH_SCRIPT) $(PIPE_SDC) mk/flow.mk)

synth-cls_pipe:
	@$(PYTHON) scripts/stage_stamps.py clean $(PIPE_SYNTH) '$(PIPE_SYNTH_STAGE)'
	@$(MAKE) --no-print-directory $(PIPE_NETLIST)
	@$(PYTHON) scripts/stage_stamps.py mark $(PIPE_SYNTH) '$(PIPE_SYNTH_STAGE)'
	@$(PYTHON) scripts/cell_count.py $(PIPE_NETLIST)

$(PIPE_NETLIST):
	@echo "synthesis: cls_pipe"
	@mkdir -p $(PIPE_SYNTH)
	@SYNTH_TOP=cls_pipe SYNTH_OUT=$(PIPE_SYNTH) SYNTH_SOURCES="$(PIPE_RTL)" SYNTH_SDC=$(PIPE_SDC) \
	  SYNTH_BLACKBOXES= SYNTH_KEEP_MODULES="$(PIPE_KEEP_MODULES)" SYNTH_THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  SYNTH_MACRO_LIBS=$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
	  SYNTH_MACRO_LEFS=$(PLATFORM_DIR)/lef/fakeram_256x64.lef CLS_SCAN_EN_FREE=1 \
	  $(SYNTHESIZE) > $(PIPE_SYNTH)/synth.log 2>&1 || (tail -20 $(PIPE_SYNTH)/synth.log; exit 1)
	@cat $(PIPE_SYNTH)/results.txt

# Floorplan, scan swap, power grid, placement and scan stitching. A stage reruns
# when the content of its inputs changes, and every later stage with it.
PIPE_STAGES = \
  1_synth.odb+1_synth.sdc:$(PIPE_NETLIST),$(PIPE_SDC) \
  2_1_floorplan.odb+2_1_floorplan.sdc:$(call commas,$(PIPE_CONFIG) flow/cls_pipe/floorplan.tcl flow/cls_pipe/grid.tcl flow/cls_pipe/wire_rc.tcl flow/scripts/scan_swap.tcl) \
  2_2_floorplan_macro.odb:flow/cls_pipe/macros.tcl \
  2_3_floorplan_tapcell.odb: \
  2_4_floorplan_pdn.odb+2_floorplan.odb+2_floorplan.sdc:flow/cls_pipe/pdn.tcl \
  3_1_place_gp_skip_io.odb: \
  3_2_place_iop.odb: \
  3_3_place_gp.odb+$(PIPE_BUILD)/scan_chains.json:flow/cls_pipe/global_place.tcl,flow/scripts/scan_stitch.tcl \
  3_4_place_resized.odb:flow/cls_pipe/resize.tcl \
  3_5_place_dp.odb+3_place.odb+3_place.sdc: \
  $(PIPE_PLACED).def+$(PIPE_PLACED).v:flow/scripts/place_report.tcl

PIPE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(PIPE_CONFIG)) WORK_HOME=$(PIPE_BUILD) NUM_CORES=$(FLOW_THREADS) \
  OPENROAD_EXE=$(OPENROAD_EXE)

place-cls_pipe: synth-cls_pipe
	@$(PYTHON) scripts/stage_stamps.py clean $(PIPE_RESULTS) $(PIPE_STAGES)
	@mkdir -p $(PIPE_RESULTS)
	@cmp -s $(PIPE_NETLIST) $(PIPE_RESULTS)/1_2_yosys.v || cp $(PIPE_NETLIST) $(PIPE_RESULTS)/1_2_yosys.v
	@cmp -s $(PIPE_SDC) $(PIPE_RESULTS)/1_2_yosys.sdc || cp $(PIPE_SDC) $(PIPE_RESULTS)/1_2_yosys.sdc
	@$(PIPE_FLOW) -o $(PIPE_RESULTS)/1_2_yosys.v -o $(PIPE_RESULTS)/1_2_yosys.sdc place; \
	  status=$$?; $(PYTHON) scripts/stage_stamps.py mark $(PIPE_RESULTS) $(PIPE_STAGES); exit $$status
	@test -f $(PIPE_PLACED).def || $(PIPE_FLOW) run RUN_SCRIPT=$(abspath flow/scripts/place_report.tcl) \
	  RUN_LOG_NAME_STEM=3_6_report PLACED=$(PIPE_PLACED)
	@$(PYTHON) scripts/stage_stamps.py mark $(PIPE_RESULTS) $(PIPE_STAGES)
	@sed -n '/^summary/,$$p' $(PIPE_REPORTS)/3_6_place_timing.rpt

# Checks of the placed partition
check-cls_pipe: place-cls_pipe
	@$(PIPE_FLOW) run RUN_SCRIPT=$(abspath flow/scripts/check_placed.tcl) RUN_LOG_NAME_STEM=3_7_check \
	  CHECK_SDC=$(abspath $(PIPE_SDC))
	@$(PYTHON) scripts/check_floorplan.py --def $(PIPE_PLACED).def --config $(PIPE_CONFIG) \
	  --chains $(PIPE_BUILD)/scan_chains.json --netlist $(PIPE_NETLIST)

early-cls_pipe: place-cls_pipe
	signoff run signoff/cls_pipe.toml --early $(PIPE_PLACED).def --out $(BUILD)/signoff_early_pipe

ci-flow: check-cls_pipe early-cls_pipe

# Picture of the placed partition
image-cls_pipe: place-cls_pipe
	@QT_QPA_PLATFORM=offscreen PLACED=$(PIPE_PLACED) IMAGE=$(abspath doc/images/cls_pipe_placed.png) \
	  PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit flow/scripts/layout_image.tcl > $(PIPE_BUILD)/image.log 2>&1 \
	  || (tail -20 $(PIPE_BUILD)/image.log; exit 1)
