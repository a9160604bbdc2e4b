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
  3_3_place_gp.odb+$(PIPE_BUILD)/scan_chains.json:flow/cls_pipe/global_place.tcl,flow/scripts/spare_cells.tcl,flow/scripts/scan_stitch.tcl \
  3_4_place_resized.odb:flow/cls_pipe/resize.tcl \
  3_5_place_dp.odb+3_place.odb+3_place.sdc: \
  $(PIPE_PLACED).def+$(PIPE_PLACED).v:flow/scripts/place_report.tcl

# Run the layout flow to placement and write the placed layout
# The arguments are the results folder, the stages, the netlist, the
# constraints, the flow command and the placed layout's path without suffix.
define place_recipe
	@$(PYTHON) scripts/stage_stamps.py clean $(1) $(2)
	@mkdir -p $(1)
	@cmp -s $(3) $(1)/1_2_yosys.v || cp $(3) $(1)/1_2_yosys.v
	@cmp -s $(4) $(1)/1_2_yosys.sdc || cp $(4) $(1)/1_2_yosys.sdc
	@$(5) -o $(1)/1_2_yosys.v -o $(1)/1_2_yosys.sdc place; \
	  status=$$?; $(PYTHON) scripts/stage_stamps.py mark $(1) $(2); exit $$status
	@test -f $(6).def || $(5) run RUN_SCRIPT=$(abspath flow/scripts/place_report.tcl) \
	  RUN_LOG_NAME_STEM=3_6_report PLACED=$(6)
endef

PIPE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(PIPE_CONFIG)) WORK_HOME=$(PIPE_BUILD) NUM_CORES=$(FLOW_THREADS) \
  OPENROAD_EXE=$(OPENROAD_EXE)

place-cls_pipe: synth-cls_pipe
	$(call place_recipe,$(PIPE_RESULTS),$(PIPE_STAGES),$(PIPE_NETLIST),$(PIPE_SDC),$(PIPE_FLOW),$(PIPE_PLACED))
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

# Clock tree, routing and the supply ECO
# These stages read their own settings, which add the second corner to the
# placement's, so the placed database and its stamps stay as they are.
PIPE_ROUTE_CONFIG = flow/cls_pipe/route.mk
PIPE_ROUTE_STAGES = \
  4_1_cts.odb+4_cts.odb+4_cts.sdc:$(call commas,$(PIPE_RESULTS)/3_place.odb $(PIPE_RESULTS)/3_place.sdc $(PIPE_CONFIG) \
    $(PIPE_ROUTE_CONFIG) $(PIPE_SDC) flow/cls_pipe/cts_pre.tcl flow/cls_pipe/pins.tcl flow/cls_pipe/cts_post.tcl flow/scripts/port_clocks.tcl) \
  5_1_grt.odb+5_1_grt.sdc:flow/cls_pipe/global_route.tcl \
  5_2_route.odb: \
  5_3_fillcell.odb: \
  5_route.odb+5_route.sdc:flow/cls_pipe/eco_power.tcl,flow/cls_pipe/eco_vias.tcl
PIPE_ROUTE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(PIPE_ROUTE_CONFIG)) WORK_HOME=$(PIPE_BUILD) NUM_CORES=$(FLOW_THREADS) \
  OPENROAD_EXE=$(OPENROAD_EXE) CTS_SKEW_ARGS='$(CTS_SKEW_ARGS)'
PIPE_MARK_ROUTE = $(PYTHON) scripts/stage_stamps.py mark $(PIPE_RESULTS) $(PIPE_ROUTE_STAGES)

.PHONY: route-cls_pipe final-cls_pipe views-cls_pipe signoff-cls_pipe image-routed-cls_pipe
route-cls_pipe: place-cls_pipe
	@$(PYTHON) scripts/stage_stamps.py clean $(PIPE_RESULTS) $(PIPE_ROUTE_STAGES)
	@test -f $(PIPE_RESULTS)/4_cts.odb || $(PIPE_ROUTE_FLOW) do-4_1_cts do-4_cts
	@$(PIPE_MARK_ROUTE)
	@grep -h '^cts: \|^port clocks:' $(PIPE_BUILD)/logs/asap7/cls_pipe/base/4_1_cts.log
	@test -f $(PIPE_RESULTS)/5_1_grt.odb || $(PIPE_ROUTE_FLOW) do-5_1_grt
	@$(PIPE_MARK_ROUTE)
	@test -f $(PIPE_RESULTS)/5_2_route.odb || $(PIPE_ROUTE_FLOW) do-5_2_route
	@$(PIPE_MARK_ROUTE)
	@test -f $(PIPE_RESULTS)/5_3_fillcell.odb || $(PIPE_ROUTE_FLOW) do-5_3_fillcell
	@$(PIPE_MARK_ROUTE)
	@test -f $(PIPE_RESULTS)/5_route.odb || { $(PIPE_ROUTE_FLOW) run RUN_SCRIPT=$(abspath flow/cls_pipe/eco_power.tcl) \
	  RUN_LOG_NAME_STEM=5_4_eco > /dev/null && $(PIPE_ROUTE_FLOW) do-5_route.sdc; }
	@grep -h '^eco: [0-9]' $(PIPE_BUILD)/logs/asap7/cls_pipe/base/5_4_eco.log
	@$(PIPE_MARK_ROUTE)

# Final database, DEF, netlist, parasitics and GDS
PIPE_FINAL = $(PIPE_BUILD)/final
PIPE_FINAL_STAGES = \
  6_1_fill.odb+6_1_fill.sdc+6_final.sdc:$(call commas,$(PIPE_RESULTS)/5_route.odb $(PIPE_RESULTS)/5_route.sdc) \
  6_final.odb+6_final.def+6_final.v+6_final.spef: \
  6_final.gds: \
  $(PIPE_FINAL).def+$(PIPE_FINAL).gds+$(PIPE_FINAL).v+$(PIPE_FINAL).spef:scripts/gds_pins.py,scripts/check_bands.py
PIPE_MARK_FINAL = $(PYTHON) scripts/stage_stamps.py mark $(PIPE_RESULTS) $(PIPE_FINAL_STAGES)

final-cls_pipe: route-cls_pipe
	@$(PYTHON) scripts/stage_stamps.py clean $(PIPE_RESULTS) $(PIPE_FINAL_STAGES)
	@test -f $(PIPE_RESULTS)/6_1_fill.odb || $(PIPE_ROUTE_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	@$(PIPE_MARK_FINAL)
	@test -f $(PIPE_RESULTS)/6_final.odb || $(PIPE_ROUTE_FLOW) do-6_report
	@$(PIPE_MARK_FINAL)
	@test -f $(PIPE_RESULTS)/6_final.gds || $(PIPE_ROUTE_FLOW) do-gds
	@$(PIPE_MARK_FINAL)
	@test -f $(PIPE_FINAL).def || ( \
	  $(PYTHON) scripts/check_bands.py --def $(PIPE_RESULTS)/6_final.def --bands $(PIPE_PLACED).def && \
	  $(PYTHON) scripts/gds_pins.py $(PIPE_RESULTS)/6_final.gds $(PIPE_FINAL).gds && \
	  cp $(PIPE_RESULTS)/6_final.v $(PIPE_FINAL).v && cp $(PIPE_RESULTS)/6_final.spef $(PIPE_FINAL).spef && \
	  cp $(PIPE_RESULTS)/6_final.def $(PIPE_FINAL).def )
	@$(PIPE_MARK_FINAL)

# Views of the routed partition for the top
# Each corner's timing view is written in a session with only that corner
# loaded, from the routed parasitics. The slow session also writes the abstract.
PIPE_FINAL_VIEWS = $(PIPE_BUILD)/final
PIPE_FINAL_LIBS_slow = $(foreach vt,LVT RVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))
PIPE_FINAL_LIBS_fast = $(foreach vt,LVT RVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_FF_nldm_*.lib*))
PIPE_FINAL_LIBS_typical = $(foreach vt,LVT RVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_*.lib*))
PIPE_FINAL_VIEW_STAGE = cls_pipe.lef+cls_pipe_slow.lib+cls_pipe_fast.lib+cls_pipe_typical.lib+cls_pipe.gds+cls_pipe.v+cls_pipe.spef:$(call commas,\
  $(PIPE_RESULTS)/6_final.odb $(PIPE_FINAL).gds $(PIPE_FINAL).spef $(PIPE_SDC) flow/ermera_cls/partition_views.tcl flow/cls_pipe/wire_rc.tcl)

PIPE_FINAL_VIEW = test -f $(PIPE_FINAL_VIEWS)/cls_pipe_$(1).lib || { \
  VIEWS_DIR=$(PIPE_FINAL_VIEWS) VIEW_CORNER=$(1) ABSTRACT_CORNER=slow VIEW_DB=$(PIPE_RESULTS)/6_final.odb \
  VIEW_SPEF=$(PIPE_FINAL).spef VIEW_SDC=$(abspath $(PIPE_SDC)) VIEW_RC=$(abspath flow/cls_pipe/wire_rc.tcl) \
  PLATFORM_DIR=$(PLATFORM_DIR) VIEW_LIBS="$(PIPE_FINAL_LIBS_$(1)) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib" \
  $(OPENROAD_EXE) -exit -threads $(FLOW_THREADS) flow/ermera_cls/partition_views.tcl \
    > $(PIPE_FINAL_VIEWS)/views_$(1).log 2>&1 || { tail -20 $(PIPE_FINAL_VIEWS)/views_$(1).log; exit 1; }; \
  grep '^views:' $(PIPE_FINAL_VIEWS)/views_$(1).log; \
  grep -q 'timing *()' $(PIPE_FINAL_VIEWS)/cls_pipe_$(1).lib || { \
    echo "views: FAIL, cls_pipe_$(1).lib has no timing arcs"; rm $(PIPE_FINAL_VIEWS)/cls_pipe_$(1).lib; exit 1; }; }

views-cls_pipe: final-cls_pipe
	@$(PYTHON) scripts/stage_stamps.py clean $(PIPE_FINAL_VIEWS) '$(PIPE_FINAL_VIEW_STAGE)'
	@mkdir -p $(PIPE_FINAL_VIEWS)
	@$(call PIPE_FINAL_VIEW,slow)
	@$(call PIPE_FINAL_VIEW,fast)
	@$(call PIPE_FINAL_VIEW,typical)
	@cp $(PIPE_FINAL).gds $(PIPE_FINAL_VIEWS)/cls_pipe.gds
	@cp $(PIPE_FINAL).v $(PIPE_FINAL_VIEWS)/cls_pipe.v
	@cp $(PIPE_FINAL).spef $(PIPE_FINAL_VIEWS)/cls_pipe.spef
	@$(PYTHON) scripts/stage_stamps.py mark $(PIPE_FINAL_VIEWS) '$(PIPE_FINAL_VIEW_STAGE)'

# Sign-off of the routed partition
signoff-cls_pipe: final-cls_pipe
	signoff run signoff/cls_pipe.toml -j $(FLOW_THREADS) -D build_dir=$(BUILD) --out $(BUILD)/signoff_cls_pipe $(SIGNOFF_FLAGS)

# Picture of the routed partition's clock nets, with the SRAMs' clock gates
.PHONY: image-clock-cls_pipe
image-clock-cls_pipe: final-cls_pipe
	@QT_QPA_PLATFORM=offscreen PLACED=$(PIPE_FINAL) IMAGE_PIXELS=440 IMAGE_CLOCK_ONLY=1 \
	  IMAGE=$(abspath doc/images/cls_pipe_clock.png) PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit \
	  flow/scripts/layout_image.tcl > $(PIPE_BUILD)/image_clock.log 2>&1 || (tail -20 $(PIPE_BUILD)/image_clock.log; exit 1)
	@grep '^image:' $(PIPE_BUILD)/image_clock.log

# Picture of the routed partition
image-routed-cls_pipe: final-cls_pipe
	@QT_QPA_PLATFORM=offscreen PLACED=$(PIPE_FINAL) IMAGE_PIXELS=440 IMAGE=$(abspath doc/images/cls_pipe_routed.png) \
	  PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit flow/scripts/layout_image.tcl > $(PIPE_BUILD)/image_routed.log 2>&1 \
	  || (tail -20 $(PIPE_BUILD)/image_routed.log; exit 1)
	@grep '^image:' $(PIPE_BUILD)/image_routed.log
