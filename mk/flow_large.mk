# Layout flow of cls_pipe_large

LARGE_THREADS = 4
LARGE_DESIGN = designs/cls_pipe_large.json
LARGE_BUILD = $(abspath $(BUILD))/cls_pipe_large
LARGE_SYNTH = $(LARGE_BUILD)/synth
LARGE_NETLIST = $(LARGE_SYNTH)/cls_pipe_large.v
LARGE_RESULTS = $(LARGE_BUILD)/results/asap7/cls_pipe_large/base
LARGE_REPORTS = $(LARGE_BUILD)/reports/asap7/cls_pipe_large/base
LARGE_LOGS = $(LARGE_BUILD)/logs/asap7/cls_pipe_large/base
LARGE_PLACED = $(LARGE_BUILD)/cls_pipe_large_placed
LARGE_CONFIG = flow/cls_pipe_large/config.mk
LARGE_SDC = constraints/cls_pipe_large_func.sdc
LARGE_RTL := $(shell $(PYTHON) scripts/design_field.py $(LARGE_DESIGN) files)
LARGE_DEFINES := $(shell $(PYTHON) scripts/design_field.py $(LARGE_DESIGN) defines)
LARGE_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
LARGE_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

.PHONY: synth-cls_pipe_large place-cls_pipe_large check-cls_pipe_large early-cls_pipe_large \
  image-cls_pipe_large abstract-cls_pipe_large ir-cls_pipe_large paths-cls_pipe_large

# Synthesis
# Each level is kept whole, as in cls_pipe, so that its gates can be placed
# between its own SRAMs.
LARGE_KEEP_MODULES = cls_level
LARGE_SYNTH_STAGE = cls_pipe_large.v+results.txt+stat.txt+estimate.txt:$(call commas,$(LARGE_RTL) $(LARGE_DESIGN) \
  $(SYNTH_SCRIPT) $(LARGE_SDC) mk/flow_large.mk)

synth-cls_pipe_large:
	@$(PYTHON) scripts/stage_stamps.py clean $(LARGE_SYNTH) '$(LARGE_SYNTH_STAGE)'
	@$(MAKE) --no-print-directory $(LARGE_NETLIST)
	@$(PYTHON) scripts/stage_stamps.py mark $(LARGE_SYNTH) '$(LARGE_SYNTH_STAGE)'
	@$(PYTHON) scripts/cell_count.py $(LARGE_NETLIST)

$(LARGE_NETLIST):
	@echo "synthesis: cls_pipe_large"
	@mkdir -p $(LARGE_SYNTH)
	@SYNTH_TOP=cls_pipe_large SYNTH_OUT=$(LARGE_SYNTH) SYNTH_SOURCES="$(LARGE_RTL)" SYNTH_SDC=$(LARGE_SDC) \
	  SYNTH_DEFINES="$(LARGE_DEFINES)" SYNTH_BLACKBOXES= SYNTH_KEEP_MODULES="$(LARGE_KEEP_MODULES)" \
	  SYNTH_THREADS=$(LARGE_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_MACRO_LIBS="$(LARGE_MACRO_LIBS)" \
	  SYNTH_MACRO_LEFS="$(LARGE_MACRO_LEFS)" CLS_SCAN_EN_FREE=1 \
	  $(SYNTHESIZE) > $(LARGE_SYNTH)/synth.log 2>&1 || (tail -20 $(LARGE_SYNTH)/synth.log; exit 1)
	@cat $(LARGE_SYNTH)/results.txt

# Floorplan, scan swap, power grid, placement and scan stitching. A stage reruns
# when the content of its inputs changes, and every later stage with it.
LARGE_STAGES = \
  1_synth.odb+1_synth.sdc:$(LARGE_NETLIST),$(LARGE_SDC) \
  2_1_floorplan.odb+2_1_floorplan.sdc:$(call commas,$(LARGE_CONFIG) flow/cls_pipe/floorplan.tcl \
    flow/cls_pipe_large/grid.tcl flow/cls_pipe/wire_rc.tcl flow/scripts/scan_swap.tcl) \
  2_2_floorplan_macro.odb:flow/cls_pipe_large/macros.tcl \
  2_3_floorplan_tapcell.odb: \
  2_4_floorplan_pdn.odb+2_floorplan.odb+2_floorplan.sdc:flow/cls_pipe/pdn.tcl \
  3_1_place_gp_skip_io.odb: \
  3_2_place_iop.odb: \
  3_3_place_gp.odb+$(LARGE_BUILD)/scan_chains.json:$(call commas,flow/cls_pipe/global_place.tcl \
    flow/scripts/spare_cells.tcl flow/scripts/scan_stitch.tcl) \
  3_4_place_resized.odb:flow/cls_pipe/resize.tcl \
  3_5_place_dp.odb+3_place.odb+3_place.sdc: \
  $(LARGE_PLACED).def+$(LARGE_PLACED).v:flow/scripts/place_report.tcl

LARGE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(LARGE_CONFIG)) WORK_HOME=$(LARGE_BUILD) NUM_CORES=$(LARGE_THREADS) \
  OPENROAD_EXE=$(OPENROAD_EXE)

place-cls_pipe_large: synth-cls_pipe_large
	$(call place_recipe,$(LARGE_RESULTS),$(LARGE_STAGES),$(LARGE_NETLIST),$(LARGE_SDC),$(LARGE_FLOW),$(LARGE_PLACED))
	@$(PYTHON) scripts/stage_stamps.py mark $(LARGE_RESULTS) $(LARGE_STAGES)
	@$(PYTHON) scripts/cell_count.py $(LARGE_PLACED).def --stage placed
	@sed -n '/^summary/,$$p' $(LARGE_REPORTS)/3_6_place_timing.rpt

# Checks of the placed partition
check-cls_pipe_large: place-cls_pipe_large
	@$(LARGE_FLOW) run RUN_SCRIPT=$(abspath flow/scripts/check_placed.tcl) RUN_LOG_NAME_STEM=3_7_check \
	  CHECK_SDC=$(abspath $(LARGE_SDC))
	@$(PYTHON) scripts/check_floorplan_large.py --def $(LARGE_PLACED).def --config $(LARGE_CONFIG) \
	  --chains $(LARGE_BUILD)/scan_chains.json --netlist $(LARGE_NETLIST)

# Early sign-off of the placed partition
early-cls_pipe_large: place-cls_pipe_large
	signoff run signoff/cls_pipe_large.toml --early $(LARGE_PLACED).def --out $(BUILD)/signoff_early_pipe_large

ci-flow: check-cls_pipe_large early-cls_pipe_large

# Picture of the placed partition
image-cls_pipe_large: place-cls_pipe_large
	@QT_QPA_PLATFORM=offscreen PLACED=$(LARGE_PLACED) IMAGE=$(abspath doc/images/cls_pipe_large_placed.png) \
	  IMAGE_MACRO_LEFS="$(LARGE_MACRO_LEFS)" PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit flow/scripts/layout_image.tcl \
	  > $(LARGE_BUILD)/image.log 2>&1 || (tail -20 $(LARGE_BUILD)/image.log; exit 1)
	@grep '^image:' $(LARGE_BUILD)/image.log

# Views of the placed partition for the top
# The abstract and a timing view for each corner come from the placed
# database, each corner in a session of its own. The views are of the
# functional mode, with scan_en held low as sign-off holds it.
LARGE_VIEWS = $(LARGE_BUILD)/views
LARGE_VIEW_STAGE = cls_pipe_large.lef+cls_pipe_large_slow.lib+cls_pipe_large_fast.lib:$(call commas,\
  $(LARGE_RESULTS)/3_place.odb $(LARGE_SDC) flow/ermera_cls/partition_views.tcl flow/cls_pipe/wire_rc.tcl)
LARGE_VIEW_LIBS_slow = $(foreach vt,LVT RVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*)) \
  $(LARGE_MACRO_LIBS)
LARGE_VIEW_LIBS_fast = $(foreach vt,LVT RVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_FF_nldm_*.lib*)) \
  $(LARGE_MACRO_LIBS)

abstract-cls_pipe_large: place-cls_pipe_large
	@$(PYTHON) scripts/stage_stamps.py clean $(LARGE_VIEWS) '$(LARGE_VIEW_STAGE)'
	@mkdir -p $(LARGE_VIEWS)
	@for corner in slow fast; do \
	  test -f $(LARGE_VIEWS)/cls_pipe_large_$$corner.lib && continue; \
	  VIEWS_DIR=$(LARGE_VIEWS) VIEW_CORNER=$$corner ABSTRACT_CORNER=slow VIEW_DB=$(LARGE_RESULTS)/3_place.odb \
	  VIEW_SDC=$(abspath $(LARGE_SDC)) VIEW_RC=$(abspath flow/cls_pipe/wire_rc.tcl) PLATFORM_DIR=$(PLATFORM_DIR) \
	  VIEW_LIBS="$$(test $$corner = slow && echo '$(LARGE_VIEW_LIBS_slow)' || echo '$(LARGE_VIEW_LIBS_fast)')" \
	  $(OPENROAD_EXE) -exit -threads $(LARGE_THREADS) flow/ermera_cls/partition_views.tcl \
	    > $(LARGE_VIEWS)/views_$$corner.log 2>&1 || { tail -20 $(LARGE_VIEWS)/views_$$corner.log; exit 1; }; \
	  grep '^views:' $(LARGE_VIEWS)/views_$$corner.log; \
	  grep -q 'timing *()' $(LARGE_VIEWS)/cls_pipe_large_$$corner.lib || { \
	    echo "views: FAIL, cls_pipe_large_$$corner.lib has no timing arcs"; rm $(LARGE_VIEWS)/cls_pipe_large_$$corner.lib; exit 1; }; \
	done
	@$(PYTHON) scripts/stage_stamps.py mark $(LARGE_VIEWS) '$(LARGE_VIEW_STAGE)'

# Static IR drop of the placed partition
# The cells take the workload's activity from a sign-off run of the same
# netlist, by default the partition's own, and each SRAM the power that the
# limits give it on top of its view's, at TT as sign-off takes its corner.
LARGE_IR = $(LARGE_BUILD)/ir
LARGE_IR_ACTIVITY ?= $(BUILD)/signoff_cls_pipe_large/activity/activity.tcl
LARGE_IR_LIMITS = signoff/cls_pipe_large.limits.toml
LARGE_IR_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach kind,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_TT_nldm_2*.lib*))) $(LARGE_MACRO_LIBS)

ir-cls_pipe_large: place-cls_pipe_large
	@test -f $(LARGE_IR_ACTIVITY) || { echo "place ir: no activity $(LARGE_IR_ACTIVITY)"; exit 1; }
	@mkdir -p $(LARGE_IR)
	@IR_LIBS="$(LARGE_IR_LIBS)" IR_DB=$(LARGE_RESULTS)/3_place.odb IR_SDC=$(abspath $(LARGE_SDC)) \
	  IR_RC=$(abspath flow/cls_pipe/wire_rc.tcl) IR_ACTIVITY=$(abspath $(LARGE_IR_ACTIVITY)) IR_OUT=$(LARGE_IR) \
	  PLATFORM_DIR=$(PLATFORM_DIR) IR_VOLTS=0.7 \
	  IR_SRAM_MW=$$(sed -n 's/^macro_mw.fakeram_256x128 *= *//p' $(LARGE_IR_LIMITS)) \
	  IR_LIMIT_PCT=$$(sed -n 's/^ir_drop_pct *= *//p' $(LARGE_IR_LIMITS)) \
	  $(OPENROAD_EXE) -exit -threads $(LARGE_THREADS) flow/cls_pipe_large/place_ir.tcl \
	  > $(LARGE_IR)/place_ir.log 2>&1 || { tail -20 $(LARGE_IR)/place_ir.log; exit 1; }
	@grep '^place ir:' $(LARGE_IR)/place_ir.log

# Worst placed paths, split into clocks, cells and wires
.PHONY: paths-cls_pipe_large
LARGE_PATH_REPORTS = $(addprefix $(LARGE_REPORTS)/3_6_path_,setup.rpt hold.rpt registers.rpt)

paths-cls_pipe_large: place-cls_pipe_large
	@$(LARGE_FLOW) run RUN_SCRIPT=$(abspath flow/cls_pipe_large/place_paths.tcl) RUN_LOG_NAME_STEM=3_8_paths \
	  PIPE_SDC=$(abspath $(LARGE_SDC)) > /dev/null || (tail -20 $(LARGE_LOGS)/3_8_paths.log; exit 1)
	@grep '^paths:' $(LARGE_LOGS)/3_8_paths.log
	@$(PYTHON) scripts/path_split.py $(addprefix --report ,$(LARGE_PATH_REPORTS)) --out $(LARGE_BUILD)/paths.txt

# Clock tree, routing and the supply ECO
# These stages read their own settings, which add the fast corner to the
# placement's, so the placed database and its stamps stay as they are.
LARGE_ROUTE_CONFIG = flow/cls_pipe_large/route.mk
LARGE_ROUTE_STAGES = \
  4_1_cts.odb+4_cts.odb+4_cts.sdc:$(call commas,$(LARGE_RESULTS)/3_place.odb $(LARGE_RESULTS)/3_place.sdc $(LARGE_CONFIG) \
    $(LARGE_ROUTE_CONFIG) $(LARGE_SDC) flow/cls_pipe/cts_pre.tcl flow/cls_pipe/pins.tcl flow/cls_pipe/cts_post.tcl \
    flow/scripts/port_clocks.tcl) \
  5_1_grt.odb+5_1_grt.sdc:flow/cls_pipe/global_route.tcl \
  5_2_route.odb: \
  5_3_fillcell.odb: \
  5_4_power.odb:flow/cls_pipe/eco_power.tcl,flow/cls_pipe/eco_vias.tcl \
  5_5_timing.odb:flow/cls_pipe_large/eco_timing.tcl \
  5_route.odb+5_route.sdc:flow/cls_pipe_large/eco_routes.tcl
LARGE_ROUTE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(LARGE_ROUTE_CONFIG)) WORK_HOME=$(LARGE_BUILD) NUM_CORES=$(LARGE_ROUTE_THREADS) \
  OPENROAD_EXE=$(OPENROAD_EXE) CTS_SKEW_ARGS='$(CTS_SKEW_ARGS)'
LARGE_ROUTE_THREADS ?= 8
LARGE_MARK_ROUTE = $(PYTHON) scripts/stage_stamps.py mark $(LARGE_RESULTS) $(LARGE_ROUTE_STAGES)

.PHONY: cts-cls_pipe_large grt-cls_pipe_large route-cls_pipe_large final-cls_pipe_large views-cls_pipe_large \
  signoff-cls_pipe_large image-routed-cls_pipe_large image-clock-cls_pipe_large

cts-cls_pipe_large: place-cls_pipe_large
	@$(PYTHON) scripts/stage_stamps.py clean $(LARGE_RESULTS) $(LARGE_ROUTE_STAGES)
	@test -f $(LARGE_RESULTS)/4_cts.odb || $(LARGE_ROUTE_FLOW) do-4_1_cts do-4_cts
	@$(LARGE_MARK_ROUTE)
	@grep -h '^cts: [0-9]\|^port clocks:' $(LARGE_LOGS)/4_1_cts.log

grt-cls_pipe_large: cts-cls_pipe_large
	@test -f $(LARGE_RESULTS)/5_1_grt.odb || $(LARGE_ROUTE_FLOW) do-5_1_grt
	@$(LARGE_MARK_ROUTE)
	@grep -h 'GRT-9010\|GRT-9011\|^M6 ' $(LARGE_LOGS)/5_1_grt.log | tail -3

route-cls_pipe_large: grt-cls_pipe_large
	@test -f $(LARGE_RESULTS)/5_2_route.odb || $(LARGE_ROUTE_FLOW) do-5_2_route
	@$(LARGE_MARK_ROUTE)
	@test -f $(LARGE_RESULTS)/5_3_fillcell.odb || $(LARGE_ROUTE_FLOW) do-5_3_fillcell
	@$(LARGE_MARK_ROUTE)
	@test -f $(LARGE_RESULTS)/5_4_power.odb || $(LARGE_ROUTE_FLOW) run RUN_SCRIPT=$(abspath flow/cls_pipe/eco_power.tcl) \
	  RUN_LOG_NAME_STEM=5_4_eco ECO_POWER_DB=5_4_power.odb > /dev/null
	@grep -h '^eco: [0-9]' $(LARGE_LOGS)/5_4_eco.log
	@$(LARGE_MARK_ROUTE)
	@test -f $(LARGE_RESULTS)/5_5_timing.odb || $(LARGE_ROUTE_FLOW) run RUN_SCRIPT=$(abspath flow/cls_pipe_large/eco_timing.tcl) \
	  RUN_LOG_NAME_STEM=5_5_timing > /dev/null
	@grep -h '^eco: \(routed\|after\)' $(LARGE_LOGS)/5_5_timing.log
	@$(LARGE_MARK_ROUTE)
	@test -f $(LARGE_RESULTS)/5_route.odb || { $(LARGE_ROUTE_FLOW) run RUN_SCRIPT=$(abspath flow/cls_pipe_large/eco_routes.tcl) \
	  RUN_LOG_NAME_STEM=5_6_routes > /dev/null && $(LARGE_ROUTE_FLOW) do-5_route.sdc; }
	@grep -h '^eco routes: [0-9]' $(LARGE_LOGS)/5_6_routes.log
	@$(LARGE_MARK_ROUTE)

# Final database, DEF, netlist, parasitics and GDS
LARGE_FINAL = $(LARGE_BUILD)/final
LARGE_FINAL_STAGES = \
  6_1_fill.odb+6_1_fill.sdc+6_final.sdc:$(call commas,$(LARGE_RESULTS)/5_route.odb $(LARGE_RESULTS)/5_route.sdc) \
  6_final.odb+6_final.def+6_final.v+6_final.spef: \
  6_final.gds: \
  $(LARGE_FINAL).def+$(LARGE_FINAL).gds+$(LARGE_FINAL).v+$(LARGE_FINAL).spef:scripts/gds_pins.py,scripts/check_bands.py
LARGE_MARK_FINAL = $(PYTHON) scripts/stage_stamps.py mark $(LARGE_RESULTS) $(LARGE_FINAL_STAGES)

final-cls_pipe_large: route-cls_pipe_large
	@$(PYTHON) scripts/stage_stamps.py clean $(LARGE_RESULTS) $(LARGE_FINAL_STAGES)
	@test -f $(LARGE_RESULTS)/6_1_fill.odb || $(LARGE_ROUTE_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	@$(LARGE_MARK_FINAL)
	@test -f $(LARGE_RESULTS)/6_final.odb || $(LARGE_ROUTE_FLOW) do-6_report
	@$(LARGE_MARK_FINAL)
	@test -f $(LARGE_RESULTS)/6_final.gds || $(LARGE_ROUTE_FLOW) do-gds
	@$(LARGE_MARK_FINAL)
	@test -f $(LARGE_FINAL).def || ( \
	  $(PYTHON) scripts/check_bands.py --def $(LARGE_RESULTS)/6_final.def --bands $(LARGE_PLACED).def && \
	  $(PYTHON) scripts/gds_pins.py $(LARGE_RESULTS)/6_final.gds $(LARGE_FINAL).gds && \
	  cp $(LARGE_RESULTS)/6_final.v $(LARGE_FINAL).v && cp $(LARGE_RESULTS)/6_final.spef $(LARGE_FINAL).spef && \
	  cp $(LARGE_RESULTS)/6_final.def $(LARGE_FINAL).def )
	@$(LARGE_MARK_FINAL)

# Views of the routed partition for the top
# Each corner's timing view is written in a session with only that corner
# loaded, from the routed parasitics. The slow session also writes the abstract.
LARGE_FINAL_VIEWS = $(LARGE_BUILD)/final
LARGE_FINAL_VIEW_STAGE = cls_pipe_large.lef+cls_pipe_large_slow.lib+cls_pipe_large_fast.lib+cls_pipe_large_typical.lib+cls_pipe_large.gds+cls_pipe_large.v+cls_pipe_large.spef:$(call commas,\
  $(LARGE_RESULTS)/6_final.odb $(LARGE_FINAL).gds $(LARGE_FINAL).spef $(LARGE_SDC) flow/ermera_cls/partition_views.tcl flow/cls_pipe/wire_rc.tcl)

LARGE_FINAL_VIEW = test -f $(LARGE_FINAL_VIEWS)/cls_pipe_large_$(1).lib || { \
  VIEWS_DIR=$(LARGE_FINAL_VIEWS) VIEW_CORNER=$(1) ABSTRACT_CORNER=slow VIEW_DB=$(LARGE_RESULTS)/6_final.odb \
  VIEW_SPEF=$(LARGE_FINAL).spef VIEW_SDC=$(abspath $(LARGE_SDC)) VIEW_RC=$(abspath flow/cls_pipe/wire_rc.tcl) \
  PLATFORM_DIR=$(PLATFORM_DIR) VIEW_LIBS="$(PIPE_FINAL_LIBS_$(1)) $(LARGE_MACRO_LIBS)" \
  $(OPENROAD_EXE) -exit -threads $(LARGE_THREADS) flow/ermera_cls/partition_views.tcl \
    > $(LARGE_FINAL_VIEWS)/views_$(1).log 2>&1 || { tail -20 $(LARGE_FINAL_VIEWS)/views_$(1).log; exit 1; }; \
  grep '^views:' $(LARGE_FINAL_VIEWS)/views_$(1).log; \
  grep -q 'timing *()' $(LARGE_FINAL_VIEWS)/cls_pipe_large_$(1).lib || { \
    echo "views: FAIL, cls_pipe_large_$(1).lib has no timing arcs"; rm $(LARGE_FINAL_VIEWS)/cls_pipe_large_$(1).lib; exit 1; }; }

views-cls_pipe_large: final-cls_pipe_large
	@$(PYTHON) scripts/stage_stamps.py clean $(LARGE_FINAL_VIEWS) '$(LARGE_FINAL_VIEW_STAGE)'
	@mkdir -p $(LARGE_FINAL_VIEWS)
	@$(call LARGE_FINAL_VIEW,slow)
	@$(call LARGE_FINAL_VIEW,fast)
	@$(call LARGE_FINAL_VIEW,typical)
	@cp $(LARGE_FINAL).gds $(LARGE_FINAL_VIEWS)/cls_pipe_large.gds
	@cp $(LARGE_FINAL).v $(LARGE_FINAL_VIEWS)/cls_pipe_large.v
	@cp $(LARGE_FINAL).spef $(LARGE_FINAL_VIEWS)/cls_pipe_large.spef
	@$(PYTHON) scripts/stage_stamps.py mark $(LARGE_FINAL_VIEWS) '$(LARGE_FINAL_VIEW_STAGE)'

# Sign-off of the routed partition
signoff-cls_pipe_large: final-cls_pipe_large
	signoff run signoff/cls_pipe_large.toml -j $(LARGE_ROUTE_THREADS) -D build_dir=$(BUILD) \
	  --out $(BUILD)/signoff_cls_pipe_large $(SIGNOFF_FLAGS)

# Pictures of the routed partition and of its clock nets
image-routed-cls_pipe_large: final-cls_pipe_large
	@QT_QPA_PLATFORM=offscreen PLACED=$(LARGE_FINAL) IMAGE_PIXELS=440 IMAGE_MACRO_LEFS="$(LARGE_MACRO_LEFS)" \
	  IMAGE=$(abspath doc/images/cls_pipe_large_routed.png) PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit \
	  flow/scripts/layout_image.tcl > $(LARGE_BUILD)/image_routed.log 2>&1 || (tail -20 $(LARGE_BUILD)/image_routed.log; exit 1)
	@grep '^image:' $(LARGE_BUILD)/image_routed.log

image-clock-cls_pipe_large: final-cls_pipe_large
	@QT_QPA_PLATFORM=offscreen PLACED=$(LARGE_FINAL) IMAGE_PIXELS=440 IMAGE_CLOCK_ONLY=1 IMAGE_MACRO_LEFS="$(LARGE_MACRO_LEFS)" \
	  IMAGE=$(abspath doc/images/cls_pipe_large_clock.png) PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit \
	  flow/scripts/layout_image.tcl > $(LARGE_BUILD)/image_clock.log 2>&1 || (tail -20 $(LARGE_BUILD)/image_clock.log; exit 1)
	@grep '^image:' $(LARGE_BUILD)/image_clock.log
