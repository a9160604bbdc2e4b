# Layout flow of ermera_cls

TOP_THREADS = 4
TOP_BUILD = $(abspath $(BUILD))/ermera_cls
TOP_SYNTH = $(TOP_BUILD)/synth
TOP_NETLIST = $(TOP_SYNTH)/ermera_cls.v
TOP_RESULTS = $(TOP_BUILD)/results/asap7/ermera_cls/base
TOP_REPORTS = $(TOP_BUILD)/reports/asap7/ermera_cls/base
TOP_LOGS = $(TOP_BUILD)/logs/asap7/ermera_cls/base
TOP_PLACED = $(TOP_BUILD)/ermera_cls_placed
TOP_CONFIG = flow/ermera_cls/config.mk
TOP_SDC = constraints/ermera_cls_func.sdc
TOP_RTL = $(sort $(wildcard rtl/*.sv))
TOP_IMAGE = doc/images/ermera_cls_placed.png

# Partition views in use
# The top takes the routed partition's views once they exist. Without them, as
# in CI, which routes no partition, it takes the views of the latest placement.
PIPE_PLACED_VIEWS = $(abspath $(BUILD))/cls_pipe/views
PIPE_ROUTED_VIEW_FILES = $(addprefix $(PIPE_FINAL_VIEWS)/,cls_pipe.lef cls_pipe_slow.lib cls_pipe_fast.lib cls_pipe.gds)
PIPE_ROUTED = $(if $(filter $(words $(PIPE_ROUTED_VIEW_FILES)),$(words $(wildcard $(PIPE_ROUTED_VIEW_FILES)))),yes)
PIPE_VIEWS = $(if $(PIPE_ROUTED),$(PIPE_FINAL_VIEWS),$(PIPE_PLACED_VIEWS))
PIPE_VIEW_TARGET = $(if $(PIPE_ROUTED),,abstract-cls_pipe)
PIPE_VIEW_LEF = $(PIPE_VIEWS)/cls_pipe.lef
PIPE_VIEW_SLOW = $(PIPE_VIEWS)/cls_pipe_slow.lib
PIPE_VIEW_FAST = $(PIPE_VIEWS)/cls_pipe_fast.lib

.PHONY: abstract-cls_pipe synth-ermera_cls place-ermera_cls check-ermera_cls image-ermera_cls power-sources-ermera_cls

# Partition views
# The abstract and a timing view for each corner come from the partition's
# latest placed database, each corner in a session of its own. The views are
# of the functional mode, with scan_en held low as sign-off holds it.
PIPE_VIEW_SOURCE = $(firstword $(wildcard $(PIPE_RESULTS)/3_place.odb $(PIPE_RESULTS)/2_floorplan.odb))
PIPE_VIEW_STAGE = cls_pipe.lef+cls_pipe_slow.lib+cls_pipe_fast.lib:$(call commas,$(PIPE_VIEW_SOURCE) \
  $(PIPE_SDC) flow/ermera_cls/partition_views.tcl flow/cls_pipe/wire_rc.tcl)
VIEW_LIBS_slow = $(foreach vt,LVT RVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*)) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
VIEW_LIBS_fast = $(foreach vt,LVT RVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_FF_nldm_*.lib*)) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

abstract-cls_pipe:
	@test -n "$(PIPE_VIEW_SOURCE)" || (echo "views: cls_pipe has no floorplan or placement yet"; exit 1)
	@$(PYTHON) scripts/stage_stamps.py clean $(PIPE_PLACED_VIEWS) '$(PIPE_VIEW_STAGE)'
	@mkdir -p $(PIPE_PLACED_VIEWS)
	@for corner in slow fast; do \
	  test -f $(PIPE_PLACED_VIEWS)/cls_pipe_$$corner.lib && continue; \
	  VIEWS_DIR=$(PIPE_PLACED_VIEWS) VIEW_CORNER=$$corner ABSTRACT_CORNER=slow VIEW_DB=$(PIPE_VIEW_SOURCE) \
	  VIEW_SDC=$(abspath $(PIPE_SDC)) VIEW_RC=$(abspath flow/cls_pipe/wire_rc.tcl) PLATFORM_DIR=$(PLATFORM_DIR) \
	  VIEW_LIBS="$$(test $$corner = slow && echo '$(VIEW_LIBS_slow)' || echo '$(VIEW_LIBS_fast)')" \
	  $(OPENROAD_EXE) -exit -threads $(TOP_THREADS) flow/ermera_cls/partition_views.tcl \
	    > $(PIPE_PLACED_VIEWS)/views_$$corner.log 2>&1 || { tail -20 $(PIPE_PLACED_VIEWS)/views_$$corner.log; exit 1; }; \
	  grep '^views:' $(PIPE_PLACED_VIEWS)/views_$$corner.log; \
	done
	@$(PYTHON) scripts/stage_stamps.py mark $(PIPE_PLACED_VIEWS) '$(PIPE_VIEW_STAGE)'

# Synthesis
# The partitions are black boxes, timed by their slow view.
TOP_SYNTH_STAGE = ermera_cls.v+results.txt+stat.txt+estimate.txt:$(call commas,$(TOP_RTL) $(SYNTH_SCRIPT) \
  $(TOP_SDC) $(PIPE_VIEW_LEF) $(PIPE_VIEW_SLOW))

synth-ermera_cls: $(PIPE_VIEW_TARGET)
	@echo "views: cls_pipe from $(PIPE_VIEWS)"
	@$(PYTHON) scripts/stage_stamps.py clean $(TOP_SYNTH) '$(TOP_SYNTH_STAGE)'
	@$(MAKE) --no-print-directory $(TOP_NETLIST)
	@$(PYTHON) scripts/stage_stamps.py mark $(TOP_SYNTH) '$(TOP_SYNTH_STAGE)'
	@mkdir -p $(TOP_BUILD)/lef
	@ln -sf $(PLATFORM_DIR)/lef/*.lef $(PIPE_VIEW_LEF) $(TOP_BUILD)/lef/
	@$(PYTHON) scripts/cell_count.py --lef $(TOP_BUILD)/lef $(TOP_NETLIST)

$(TOP_NETLIST):
	@echo "synthesis: ermera_cls"
	@mkdir -p $(TOP_SYNTH)
	@SYNTH_TOP=ermera_cls SYNTH_OUT=$(TOP_SYNTH) SYNTH_SOURCES="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) \
	  SYNTH_BLACKBOXES=cls_pipe SYNTH_KEEP_MODULES= SYNTH_THREADS=$(TOP_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  SYNTH_MACRO_LIBS=$(PIPE_VIEW_SLOW) SYNTH_MACRO_LEFS=$(PIPE_VIEW_LEF) CLS_SCAN_EN_FREE=1 \
	  $(SYNTHESIZE) > $(TOP_SYNTH)/synth.log 2>&1 || (tail -20 $(TOP_SYNTH)/synth.log; exit 1)
	@cat $(TOP_SYNTH)/results.txt

# Floorplan, power grid and placement. A stage reruns when the content of its
# inputs changes, and every later stage with it.
TOP_STAGES = \
  1_synth.odb+1_synth.sdc:$(call commas,$(TOP_NETLIST) $(TOP_SDC) $(PIPE_VIEW_LEF) $(PIPE_VIEW_SLOW)) \
  2_1_floorplan.odb+2_1_floorplan.sdc:$(call commas,$(TOP_CONFIG) flow/ermera_cls/outline.tcl \
    flow/ermera_cls/floorplan.tcl flow/ermera_cls/pins.tcl flow/ermera_cls/wire_rc.tcl flow/scripts/scan_swap.tcl) \
  2_2_floorplan_macro.odb: \
  2_3_floorplan_tapcell.odb: \
  2_4_floorplan_pdn.odb+2_floorplan.odb+2_floorplan.sdc:flow/ermera_cls/pdn.tcl \
  3_1_place_gp_skip_io.odb: \
  3_2_place_iop.odb: \
  3_3_place_gp.odb+$(TOP_BUILD)/scan_chains.json:flow/ermera_cls/global_place.tcl,flow/scripts/spare_cells.tcl,flow/scripts/scan_stitch.tcl \
  3_4_place_resized.odb: \
  3_5_place_dp.odb+3_place.odb+3_place.sdc: \
  $(TOP_PLACED).def+$(TOP_PLACED).v:flow/scripts/place_report.tcl \
  $(TOP_REPORTS)/3_6_top_timing.rpt:$(call commas,flow/ermera_cls/place_timing.tcl $(TOP_SDC))

TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(TOP_BUILD) NUM_CORES=$(TOP_THREADS) \
  OPENROAD_EXE=$(OPENROAD_EXE) PIPE_VIEWS=$(PIPE_VIEWS)

place-ermera_cls: synth-ermera_cls
	$(call place_recipe,$(TOP_RESULTS),$(TOP_STAGES),$(TOP_NETLIST),$(TOP_SDC),$(TOP_FLOW),$(TOP_PLACED))
	@test -f $(TOP_REPORTS)/3_6_top_timing.rpt || $(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/ermera_cls/place_timing.tcl) \
	  RUN_LOG_NAME_STEM=3_6_top_timing TOP_SDC=$(abspath $(TOP_SDC)) > /dev/null
	@$(PYTHON) scripts/stage_stamps.py mark $(TOP_RESULTS) $(TOP_STAGES)
	@sed -n '1,/^hold/p' $(TOP_REPORTS)/3_6_top_timing.rpt

# Checks of the placed top
check-ermera_cls: place-ermera_cls
	@$(PYTHON) scripts/check_top_floorplan.py --def $(TOP_PLACED).def --partition-lef $(PIPE_VIEW_LEF) \
	  --config $(TOP_CONFIG) --chains $(TOP_BUILD)/scan_chains.json --netlist $(TOP_PLACED).v

# Bump sources for the IR check
power-sources-ermera_cls: place-ermera_cls
	@$(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/ermera_cls/power_sources.tcl) \
	  RUN_LOG_NAME_STEM=3_7_power_sources SOURCES=$(TOP_BUILD)/power_sources.toml > /dev/null
	@grep '^sources:' $(TOP_LOGS)/3_7_power_sources.log

# Picture of the placed top
image-ermera_cls: place-ermera_cls
	@mkdir -p doc/images
	@QT_QPA_PLATFORM=offscreen PLACED=$(TOP_PLACED) IMAGE=$(abspath $(TOP_IMAGE)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  PIPE_LEF=$(PIPE_VIEW_LEF) openroad -gui -exit flow/ermera_cls/image.tcl > $(TOP_BUILD)/image.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/image.log; exit 1)
	@grep '^image:' $(TOP_BUILD)/image.log

# Clock tree and routing
# These stages read their own settings, which add the fast corner to the
# placement's, so the placed database and its stamps stay as they are. They
# need the routed partition's views.
TOP_ROUTE_CONFIG = flow/ermera_cls/route.mk

# Partition insertion
# The balance takes the mean clock arrival at the partition's port registers,
# in ps behind its clk pin, from the last report of the partition's own clock
# stage at each corner.
PIPE_CTS_LOG = $(PIPE_BUILD)/logs/asap7/cls_pipe/base/4_1_cts.log
pipe_port_clock = $(shell sed -n 's/^port clocks: $(1) .* mean \([0-9.]*\),.*/\1/p' $(PIPE_CTS_LOG) 2>/dev/null | tail -1)
TOP_ROUTE_STAGES = \
  4_1_cts.odb+4_cts.odb+4_cts.sdc:$(call commas,$(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_CONFIG) \
    $(TOP_ROUTE_CONFIG) $(TOP_SDC) $(PIPE_VIEW_FAST) flow/ermera_cls/cts_pre.tcl flow/ermera_cls/cts_post.tcl \
    flow/ermera_cls/clock_trunk.tcl flow/ermera_cls/clock_balance.tcl flow/ermera_cls/clock_report.tcl $(TRUNK_LAYER_HOOK) \
    flow/scripts/port_clocks.tcl $(PIPE_CTS_LOG)) \
  5_1_grt.odb+5_1_grt.sdc:flow/ermera_cls/global_route.tcl \
  5_2_route.odb: \
  5_3_fillcell.odb: \
  5_route.odb+5_route.sdc:flow/ermera_cls/eco_timing.tcl
TOP_ROUTE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(TOP_ROUTE_CONFIG)) WORK_HOME=$(TOP_BUILD) NUM_CORES=$(TOP_THREADS) \
  OPENROAD_EXE=$(OPENROAD_EXE) PIPE_VIEWS=$(PIPE_VIEWS) CTS_SKEW_ARGS='$(CTS_SKEW_ARGS)' \
  PIPE_PORT_CLOCK_slow=$(call pipe_port_clock,slow) PIPE_PORT_CLOCK_fast=$(call pipe_port_clock,fast)
TOP_MARK_ROUTE = $(PYTHON) scripts/stage_stamps.py mark $(TOP_RESULTS) $(TOP_ROUTE_STAGES)

.PHONY: route-ermera_cls final-ermera_cls image-routed-ermera_cls
route-ermera_cls: place-ermera_cls
	@test -n "$(PIPE_ROUTED)" || (echo "route: ermera_cls needs the routed partition's views (make views-cls_pipe)"; exit 1)
	@$(PYTHON) scripts/stage_stamps.py clean $(TOP_RESULTS) $(TOP_ROUTE_STAGES)
	@test -f $(TOP_RESULTS)/4_cts.odb || $(TOP_ROUTE_FLOW) do-4_1_cts do-4_cts
	@$(TOP_MARK_ROUTE)
	@grep -h '^balance:\|^clock trunk:\|^clock rows:' $(TOP_LOGS)/4_1_cts.log
	@test -f $(TOP_RESULTS)/5_1_grt.odb || $(TOP_ROUTE_FLOW) do-5_1_grt
	@$(TOP_MARK_ROUTE)
	@test -f $(TOP_RESULTS)/5_2_route.odb || $(TOP_ROUTE_FLOW) do-5_2_route
	@$(TOP_MARK_ROUTE)
	@test -f $(TOP_RESULTS)/5_3_fillcell.odb || $(TOP_ROUTE_FLOW) do-5_3_fillcell
	@$(TOP_MARK_ROUTE)
	@test -f $(TOP_RESULTS)/5_route.odb || { $(TOP_ROUTE_FLOW) run RUN_SCRIPT=$(abspath flow/ermera_cls/eco_timing.tcl) \
	  RUN_LOG_NAME_STEM=5_4_eco > /dev/null && $(TOP_ROUTE_FLOW) do-5_route.sdc; }
	@grep -h '^eco: ' $(TOP_LOGS)/5_4_eco.log
	@$(TOP_MARK_ROUTE)

# Final database, DEF, netlist, parasitics and GDS
TOP_FINAL = $(TOP_BUILD)/final
TOP_FINAL_STAGES = \
  6_1_fill.odb+6_1_fill.sdc+6_final.sdc:$(call commas,$(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc) \
  6_final.odb+6_final.def+6_final.v+6_final.spef: \
  6_final.gds:$(PIPE_VIEWS)/cls_pipe.gds
TOP_MARK_FINAL = $(PYTHON) scripts/stage_stamps.py mark $(TOP_RESULTS) $(TOP_FINAL_STAGES)

final-ermera_cls: route-ermera_cls
	@$(PYTHON) scripts/stage_stamps.py clean $(TOP_RESULTS) $(TOP_FINAL_STAGES)
	@test -f $(TOP_RESULTS)/6_1_fill.odb || $(TOP_ROUTE_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	@$(TOP_MARK_FINAL)
	@test -f $(TOP_RESULTS)/6_final.odb || $(TOP_ROUTE_FLOW) do-6_report
	@$(TOP_MARK_FINAL)
	@test -f $(TOP_RESULTS)/6_final.gds || $(TOP_ROUTE_FLOW) do-gds
	@$(TOP_MARK_FINAL)
	@for kind in def gds v spef; do cp $(TOP_RESULTS)/6_final.$$kind $(TOP_FINAL).$$kind; done
	@$(PYTHON) scripts/check_bands.py --def $(TOP_FINAL).def --bands $(TOP_PLACED).def | grep -v ' band [0-9]'
	@echo "final: ermera_cls written to $(TOP_FINAL).def and $(TOP_FINAL).gds"

# Picture of the routed top
image-routed-ermera_cls: final-ermera_cls
	@mkdir -p doc/images
	@QT_QPA_PLATFORM=offscreen ROUTED=$(TOP_FINAL) IMAGE=$(abspath doc/images/ermera_cls_routed.png) PLATFORM_DIR=$(PLATFORM_DIR) \
	  PIPE_LEF=$(PIPE_VIEW_LEF) openroad -gui -exit flow/ermera_cls/image_routed.tcl > $(TOP_BUILD)/image_routed.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/image_routed.log; exit 1)
	@grep '^image:' $(TOP_BUILD)/image_routed.log
