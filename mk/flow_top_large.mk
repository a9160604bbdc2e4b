# Layout flow of ermera_cls_large

TOP_LARGE_THREADS = 4
TOP_LARGE_BUILD = $(abspath $(BUILD))/ermera_cls_large
TOP_LARGE_SYNTH = $(TOP_LARGE_BUILD)/synth
TOP_LARGE_NETLIST = $(TOP_LARGE_SYNTH)/ermera_cls_large.v
TOP_LARGE_RESULTS = $(TOP_LARGE_BUILD)/results/asap7/ermera_cls_large/base
TOP_LARGE_REPORTS = $(TOP_LARGE_BUILD)/reports/asap7/ermera_cls_large/base
TOP_LARGE_LOGS = $(TOP_LARGE_BUILD)/logs/asap7/ermera_cls_large/base
TOP_LARGE_PLACED = $(TOP_LARGE_BUILD)/ermera_cls_large_placed
TOP_LARGE_CONFIG = flow/ermera_cls_large/config.mk
TOP_LARGE_SDC = constraints/ermera_cls_large_func.sdc
TOP_LARGE_DESIGN = designs/ermera_cls_large.json
TOP_LARGE_RTL = $(shell $(PYTHON) scripts/design_field.py $(TOP_LARGE_DESIGN) files)
TOP_LARGE_DEFINES = CLS_LEVEL_SRAM=$(shell $(PYTHON) scripts/design_field.py $(TOP_LARGE_DESIGN) defines.CLS_LEVEL_SRAM)
TOP_LARGE_IMAGE = doc/images/ermera_cls_large_placed.png

# Partition views in use
# The top takes the routed partition's views once they exist, and else those
# of its latest placement, as in CI, which routes no partition. A views folder
# given on make's command line is taken as it stands.
LARGE_ROUTED_VIEW_FILES = $(addprefix $(LARGE_FINAL_VIEWS)/,cls_pipe_large.lef cls_pipe_large_slow.lib \
  cls_pipe_large_fast.lib cls_pipe_large.gds)
LARGE_ROUTED = $(if $(filter $(words $(LARGE_ROUTED_VIEW_FILES)),$(words $(wildcard $(LARGE_ROUTED_VIEW_FILES)))),yes)
TOP_LARGE_PIPE_VIEWS ?= $(if $(LARGE_ROUTED),$(LARGE_FINAL_VIEWS),$(abspath $(BUILD))/cls_pipe_large/views)
TOP_LARGE_PIPE_VIEW_TARGET = $(if $(filter command line,$(origin TOP_LARGE_PIPE_VIEWS))$(LARGE_ROUTED),,abstract-cls_pipe_large)
TOP_LARGE_PIPE_LEF = $(TOP_LARGE_PIPE_VIEWS)/cls_pipe_large.lef
TOP_LARGE_PIPE_SLOW = $(TOP_LARGE_PIPE_VIEWS)/cls_pipe_large_slow.lib

.PHONY: synth-ermera_cls_large place-ermera_cls_large check-ermera_cls_large early-ermera_cls_large \
  image-ermera_cls_large power-sources-ermera_cls_large sources-ermera_cls_large

# Synthesis
# The partitions are black boxes, timed by their slow view.
TOP_LARGE_SYNTH_STAGE = ermera_cls_large.v+results.txt+stat.txt+estimate.txt:$(call commas,$(TOP_LARGE_RTL) \
  $(TOP_LARGE_DESIGN) $(SYNTH_SCRIPT) $(TOP_LARGE_SDC) $(TOP_LARGE_PIPE_LEF) $(TOP_LARGE_PIPE_SLOW))

synth-ermera_cls_large: $(TOP_LARGE_PIPE_VIEW_TARGET)
	@echo "views: cls_pipe_large from $(TOP_LARGE_PIPE_VIEWS)"
	@test -f $(TOP_LARGE_PIPE_LEF) -a -f $(TOP_LARGE_PIPE_SLOW) || \
	  (echo "views: no abstract or slow view of cls_pipe_large in $(TOP_LARGE_PIPE_VIEWS)"; exit 1)
	@$(PYTHON) scripts/stage_stamps.py clean $(TOP_LARGE_SYNTH) '$(TOP_LARGE_SYNTH_STAGE)'
	@$(MAKE) --no-print-directory $(TOP_LARGE_NETLIST)
	@$(PYTHON) scripts/stage_stamps.py mark $(TOP_LARGE_SYNTH) '$(TOP_LARGE_SYNTH_STAGE)'
	@mkdir -p $(TOP_LARGE_BUILD)/lef
	@ln -sf $(PLATFORM_DIR)/lef/*.lef $(TOP_LARGE_PIPE_LEF) $(TOP_LARGE_BUILD)/lef/
	@$(PYTHON) scripts/cell_count.py --lef $(TOP_LARGE_BUILD)/lef $(TOP_LARGE_NETLIST)

$(TOP_LARGE_NETLIST):
	@echo "synthesis: ermera_cls_large"
	@mkdir -p $(TOP_LARGE_SYNTH)
	@SYNTH_TOP=ermera_cls_large SYNTH_OUT=$(TOP_LARGE_SYNTH) SYNTH_SOURCES="$(TOP_LARGE_RTL)" SYNTH_SDC=$(TOP_LARGE_SDC) \
	  SYNTH_BLACKBOXES=cls_pipe_large SYNTH_DEFINES="$(TOP_LARGE_DEFINES)" SYNTH_KEEP_MODULES= \
	  SYNTH_THREADS=$(TOP_LARGE_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  SYNTH_MACRO_LIBS=$(TOP_LARGE_PIPE_SLOW) SYNTH_MACRO_LEFS=$(TOP_LARGE_PIPE_LEF) CLS_SCAN_EN_FREE=1 \
	  $(SYNTHESIZE) > $(TOP_LARGE_SYNTH)/synth.log 2>&1 || (tail -20 $(TOP_LARGE_SYNTH)/synth.log; exit 1)
	@cat $(TOP_LARGE_SYNTH)/results.txt

# Floorplan, power grid and placement. A stage reruns when the content of its
# inputs changes, and every later stage with it.
TOP_LARGE_STAGES = \
  1_synth.odb+1_synth.sdc:$(call commas,$(TOP_LARGE_NETLIST) $(TOP_LARGE_SDC) $(TOP_LARGE_PIPE_LEF) $(TOP_LARGE_PIPE_SLOW)) \
  2_1_floorplan.odb+2_1_floorplan.sdc:$(call commas,$(TOP_LARGE_CONFIG) flow/ermera_cls/outline.tcl \
    flow/ermera_cls/floorplan.tcl flow/ermera_cls/pins.tcl flow/ermera_cls/wire_rc.tcl flow/scripts/scan_swap.tcl) \
  2_2_floorplan_macro.odb: \
  2_3_floorplan_tapcell.odb: \
  2_4_floorplan_pdn.odb+2_floorplan.odb+2_floorplan.sdc:flow/ermera_cls/pdn.tcl \
  3_1_place_gp_skip_io.odb: \
  3_2_place_iop.odb: \
  3_3_place_gp.odb+$(TOP_LARGE_BUILD)/scan_chains.json:flow/ermera_cls/global_place.tcl,flow/scripts/spare_cells.tcl,flow/scripts/scan_stitch.tcl \
  3_4_place_resized.odb:flow/ermera_cls_large/resize.tcl \
  3_5_place_dp.odb+3_place.odb+3_place.sdc: \
  $(TOP_LARGE_PLACED).def+$(TOP_LARGE_PLACED).v:flow/scripts/place_report.tcl \
  $(TOP_LARGE_REPORTS)/3_6_top_timing.rpt:$(call commas,flow/ermera_cls/place_timing.tcl $(TOP_LARGE_SDC))

TOP_LARGE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(TOP_LARGE_CONFIG)) WORK_HOME=$(TOP_LARGE_BUILD) NUM_CORES=$(TOP_LARGE_THREADS) \
  OPENROAD_EXE=$(OPENROAD_EXE) PIPE_VIEWS=$(TOP_LARGE_PIPE_VIEWS)

place-ermera_cls_large: synth-ermera_cls_large
	$(call place_recipe,$(TOP_LARGE_RESULTS),$(TOP_LARGE_STAGES),$(TOP_LARGE_NETLIST),$(TOP_LARGE_SDC),$(TOP_LARGE_FLOW),$(TOP_LARGE_PLACED))
	@test -f $(TOP_LARGE_REPORTS)/3_6_top_timing.rpt || $(TOP_LARGE_FLOW) run \
	  RUN_SCRIPT=$(abspath flow/ermera_cls/place_timing.tcl) RUN_LOG_NAME_STEM=3_6_top_timing \
	  TOP_SDC=$(abspath $(TOP_LARGE_SDC)) > /dev/null
	@$(PYTHON) scripts/stage_stamps.py mark $(TOP_LARGE_RESULTS) $(TOP_LARGE_STAGES)
	@sed -n '1,/^hold/p' $(TOP_LARGE_REPORTS)/3_6_top_timing.rpt

# Checks of the placed top
check-ermera_cls_large: place-ermera_cls_large
	@$(PYTHON) scripts/check_top_floorplan.py --def $(TOP_LARGE_PLACED).def --partition-lef $(TOP_LARGE_PIPE_LEF) \
	  --partition cls_pipe_large --config $(TOP_LARGE_CONFIG) --chains $(TOP_LARGE_BUILD)/scan_chains.json \
	  --netlist $(TOP_LARGE_PLACED).v

# Constraints and taps of the placed top
early-ermera_cls_large: place-ermera_cls_large
	signoff run signoff/ermera_cls_large.toml --early $(TOP_LARGE_PLACED).def --out $(BUILD)/signoff_early_top_large

# Threshold mix of the placed top
.PHONY: vt-check-ermera_cls_large
vt-check-ermera_cls_large: place-ermera_cls_large
	$(PYTHON) scripts/cell_count.py --lef $(TOP_LARGE_BUILD)/lef $(TOP_LARGE_PLACED).def --stage placed --max-slvt 25

ci-top: check-ermera_cls_large early-ermera_cls_large vt-check-ermera_cls_large

# Bump sources for the IR check
power-sources-ermera_cls_large: place-ermera_cls_large
	@$(TOP_LARGE_FLOW) run RUN_SCRIPT=$(abspath flow/ermera_cls/power_sources.tcl) \
	  RUN_LOG_NAME_STEM=3_7_power_sources SOURCES=$(TOP_LARGE_BUILD)/power_sources.toml > /dev/null
	@grep '^sources:' $(TOP_LARGE_LOGS)/3_7_power_sources.log

# Regenerate the committed bump sources
# The generator names flow/ermera_cls/power_sources.tcl in the file's heading.
sources-ermera_cls_large: power-sources-ermera_cls_large
	cp $(TOP_LARGE_BUILD)/power_sources.toml signoff/ermera_cls_large_sources.toml

# Picture of the placed top
image-ermera_cls_large: place-ermera_cls_large
	@mkdir -p doc/images
	@QT_QPA_PLATFORM=offscreen PLACED=$(TOP_LARGE_PLACED) IMAGE=$(abspath $(TOP_LARGE_IMAGE)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  PIPE_LEF=$(TOP_LARGE_PIPE_LEF) openroad -gui -exit flow/ermera_cls/image.tcl > $(TOP_LARGE_BUILD)/image.log 2>&1 \
	  || (tail -20 $(TOP_LARGE_BUILD)/image.log; exit 1)
	@grep '^image:' $(TOP_LARGE_BUILD)/image.log

# Worst placed paths and the hops of every row, split into clocks, cells and wires
.PHONY: paths-ermera_cls_large
TOP_LARGE_PATH_REPORTS = $(addprefix $(TOP_LARGE_REPORTS)/3_6_path_,setup.rpt hold.rpt key_row3_max.rpt \
  key_row3_min.rpt result_row3_max.rpt result_row3_min.rpt)

paths-ermera_cls_large: place-ermera_cls_large
	@$(TOP_LARGE_FLOW) run RUN_SCRIPT=$(abspath flow/ermera_cls_large/place_paths.tcl) RUN_LOG_NAME_STEM=3_8_paths \
	  TOP_SDC=$(abspath $(TOP_LARGE_SDC)) > /dev/null || (tail -20 $(TOP_LARGE_LOGS)/3_8_paths.log; exit 1)
	@cat $(TOP_LARGE_REPORTS)/3_6_hops.rpt
	@$(PYTHON) scripts/path_split.py $(addprefix --report ,$(TOP_LARGE_PATH_REPORTS)) --out $(TOP_LARGE_BUILD)/paths.txt

# Clock tree and routing
# These stages read their own settings, which add the fast corner to the
# placement's, so the placed database and its stamps stay as they are. They
# need the routed partition's views.
TOP_LARGE_ROUTE_CONFIG = flow/ermera_cls_large/route.mk

# Partition insertion
# The balance takes the mean clock arrival at the partition's port registers,
# in ps behind its clk pin, from the last report of the partition's own clock
# stage at each corner.
LARGE_CTS_LOG = $(LARGE_LOGS)/4_1_cts.log
large_port_clock = $(shell sed -n 's/^port clocks: $(1) .* mean \([0-9.]*\),.*/\1/p' $(LARGE_CTS_LOG) 2>/dev/null | tail -1)
TOP_LARGE_ROUTE_STAGES = \
  4_1_cts.odb+4_cts.odb+4_cts.sdc:$(call commas,$(TOP_LARGE_RESULTS)/3_place.odb $(TOP_LARGE_RESULTS)/3_place.sdc \
    $(TOP_LARGE_CONFIG) $(TOP_LARGE_ROUTE_CONFIG) $(TOP_LARGE_SDC) $(TOP_LARGE_PIPE_VIEWS)/cls_pipe_large_fast.lib \
    flow/ermera_cls/cts_pre.tcl flow/ermera_cls/cts_post.tcl flow/ermera_cls/clock_trunk.tcl \
    flow/ermera_cls/clock_balance.tcl flow/ermera_cls/clock_report.tcl $(TRUNK_LAYER_HOOK) \
    flow/scripts/port_clocks.tcl $(LARGE_CTS_LOG)) \
  5_1_grt.odb+5_1_grt.sdc:flow/ermera_cls/global_route.tcl \
  5_2_route.odb: \
  5_3_fillcell.odb: \
  5_route.odb+5_route.sdc:$(call commas,flow/ermera_cls/eco_timing.tcl flow/ermera_cls/vt_recover.tcl)
TOP_LARGE_ROUTE_THREADS ?= 8
TOP_LARGE_ROUTE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(TOP_LARGE_ROUTE_CONFIG)) WORK_HOME=$(TOP_LARGE_BUILD) NUM_CORES=$(TOP_LARGE_ROUTE_THREADS) \
  OPENROAD_EXE=$(OPENROAD_EXE) PIPE_VIEWS=$(TOP_LARGE_PIPE_VIEWS) CTS_SKEW_ARGS='$(CTS_SKEW_ARGS)' \
  PIPE_PORT_CLOCK_slow=$(call large_port_clock,slow) PIPE_PORT_CLOCK_fast=$(call large_port_clock,fast)
TOP_LARGE_MARK_ROUTE = $(PYTHON) scripts/stage_stamps.py mark $(TOP_LARGE_RESULTS) $(TOP_LARGE_ROUTE_STAGES)

.PHONY: cts-ermera_cls_large grt-ermera_cls_large route-ermera_cls_large final-ermera_cls_large \
  image-routed-ermera_cls_large signoff-ermera_cls_large

cts-ermera_cls_large: place-ermera_cls_large
	@test -n "$(LARGE_ROUTED)" || (echo "route: ermera_cls_large needs the routed partition's views (make views-cls_pipe_large)"; exit 1)
	@$(PYTHON) scripts/stage_stamps.py clean $(TOP_LARGE_RESULTS) $(TOP_LARGE_ROUTE_STAGES)
	@test -f $(TOP_LARGE_RESULTS)/4_cts.odb || $(TOP_LARGE_ROUTE_FLOW) do-4_1_cts do-4_cts
	@$(TOP_LARGE_MARK_ROUTE)
	@grep -h '^balance:\|^clock trunk:\|^clock rows:' $(TOP_LARGE_LOGS)/4_1_cts.log

grt-ermera_cls_large: cts-ermera_cls_large
	@test -f $(TOP_LARGE_RESULTS)/5_1_grt.odb || $(TOP_LARGE_ROUTE_FLOW) do-5_1_grt
	@$(TOP_LARGE_MARK_ROUTE)
	@grep -h 'GRT-9010\|GRT-9011' $(TOP_LARGE_LOGS)/5_1_grt.log | tail -2

route-ermera_cls_large: grt-ermera_cls_large
	@test -f $(TOP_LARGE_RESULTS)/5_2_route.odb || $(TOP_LARGE_ROUTE_FLOW) do-5_2_route
	@$(TOP_LARGE_MARK_ROUTE)
	@test -f $(TOP_LARGE_RESULTS)/5_3_fillcell.odb || $(TOP_LARGE_ROUTE_FLOW) do-5_3_fillcell
	@$(TOP_LARGE_MARK_ROUTE)
	@test -f $(TOP_LARGE_RESULTS)/5_route.odb || { $(TOP_LARGE_ROUTE_FLOW) run \
	  RUN_SCRIPT=$(abspath flow/ermera_cls/eco_timing.tcl) RUN_LOG_NAME_STEM=5_4_eco > /dev/null && \
	  $(TOP_LARGE_ROUTE_FLOW) do-5_route.sdc; }
	@grep -h '^eco: ' $(TOP_LARGE_LOGS)/5_4_eco.log
	@$(TOP_LARGE_MARK_ROUTE)

# Final database, DEF, netlist, parasitics and GDS
TOP_LARGE_FINAL = $(TOP_LARGE_BUILD)/final
TOP_LARGE_FINAL_STAGES = \
  6_1_fill.odb+6_1_fill.sdc+6_final.sdc:$(call commas,$(TOP_LARGE_RESULTS)/5_route.odb $(TOP_LARGE_RESULTS)/5_route.sdc) \
  6_final.odb+6_final.def+6_final.v+6_final.spef: \
  6_final.gds:$(TOP_LARGE_PIPE_VIEWS)/cls_pipe_large.gds
TOP_LARGE_MARK_FINAL = $(PYTHON) scripts/stage_stamps.py mark $(TOP_LARGE_RESULTS) $(TOP_LARGE_FINAL_STAGES)

final-ermera_cls_large: route-ermera_cls_large
	@$(PYTHON) scripts/stage_stamps.py clean $(TOP_LARGE_RESULTS) $(TOP_LARGE_FINAL_STAGES)
	@test -f $(TOP_LARGE_RESULTS)/6_1_fill.odb || $(TOP_LARGE_ROUTE_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	@$(TOP_LARGE_MARK_FINAL)
	@test -f $(TOP_LARGE_RESULTS)/6_final.odb || $(TOP_LARGE_ROUTE_FLOW) do-6_report
	@$(TOP_LARGE_MARK_FINAL)
	@test -f $(TOP_LARGE_RESULTS)/6_final.gds || $(TOP_LARGE_ROUTE_FLOW) do-gds
	@$(TOP_LARGE_MARK_FINAL)
	@for kind in def gds v spef; do cp $(TOP_LARGE_RESULTS)/6_final.$$kind $(TOP_LARGE_FINAL).$$kind; done
	@$(PYTHON) scripts/check_bands.py --def $(TOP_LARGE_FINAL).def --bands $(TOP_LARGE_PLACED).def | grep -v ' band [0-9]'
	@echo "final: ermera_cls_large written to $(TOP_LARGE_FINAL).def and $(TOP_LARGE_FINAL).gds"

# Sign-off of the routed top
# The levels check reads the partition's own sign-off report.
signoff-ermera_cls_large:
	signoff run signoff/ermera_cls_large.toml -j 12 -D build_dir=$(BUILD) --out $(BUILD)/signoff_ermera_cls_large $(SIGNOFF_FLAGS)

# Picture of the routed top
image-routed-ermera_cls_large: final-ermera_cls_large
	@mkdir -p doc/images
	@QT_QPA_PLATFORM=offscreen ROUTED=$(TOP_LARGE_FINAL) IMAGE=$(abspath doc/images/ermera_cls_large_routed.png) \
	  PLATFORM_DIR=$(PLATFORM_DIR) PIPE_LEF=$(TOP_LARGE_PIPE_LEF) openroad -gui -exit flow/ermera_cls/image_routed.tcl \
	  > $(TOP_LARGE_BUILD)/image_routed.log 2>&1 || (tail -20 $(TOP_LARGE_BUILD)/image_routed.log; exit 1)
	@grep '^image:' $(TOP_LARGE_BUILD)/image_routed.log
