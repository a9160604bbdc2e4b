# cls_pipe_large layout settings

CLS_PIPE_LARGE_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(abspath $(CLS_PIPE_LARGE_DIR)/../..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

export DESIGN_NAME = cls_pipe_large
export DESIGN_NICKNAME = cls_pipe_large
export PLATFORM = asap7

# Libraries
# The platform takes its tie, hold, tap and fill cells from the first threshold.
# Corner WC is the slow corner that placement times against.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# DFFHQx4 has no scan twin, and scan flip-flops must stay free for sizing.
# The override is needed because the platform sets this list after us.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

# Netlist and constraints
export VERILOG_FILES = $(WORK_HOME)/synth/cls_pipe_large.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/cls_pipe_large_func.sdc
# Leave scan_en free in layout, as the constraints describe
export CLS_SCAN_EN_FREE = 1
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/cls_pipe/wire_rc.tcl

# Floorplan
# The outline is 3:2, wide east to west, sized at 52% over the cells and SRAMs
# of the first synthesis. The core is a whole number of sites and rows.
export DIE_AREA = 0 0 298.08 198.72
export CORE_AREA = 0 0 298.08 198.72
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/cls_pipe/floorplan.tcl
export SRAM_GRID = $(CLS_PIPE_LARGE_DIR)/grid.tcl
export LEVEL_PREFIX = u_pipe.

# Macros and rows
# A 1 um keep-out leaves rows of at least 14 um in every SRAM channel and in
# the strip beside the tables.
export MACRO_PLACEMENT_TCL = $(CLS_PIPE_LARGE_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# Power grid
# The M5 straps stand twice as dense as cls_pipe's, because every 256x128 SRAM
# feeds the whole of its 84 um height through the straps over it. At cls_pipe's
# 5.4 um pitch the placed partition dropped 0.53% at the workload.
export PDN_TCL = $(PROJECT_ROOT)/flow/cls_pipe/pdn.tcl
export PDN_M5_PITCH = 2.7
export SRAM_MASTERS = fakeram_256x128 fakeram_256x64

# Placement
export PLACE_DENSITY = 0.60
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/cls_pipe/resize.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/cls_pipe/global_place.tcl
export SCAN_CHAINS_FILE = $(WORK_HOME)/scan_chains.json

# SRAM clock gates
# Each SRAM's gate drives its clock pin and stands in for a leaf buffer of the
# tree, so it takes the strongest gate and the tree buffers' threshold.
export SRAM_CLOCK_GATE = ICGx8DC_ASAP7_75t_SL

# Spare cells
# A cluster stands in each SRAM channel and in the strip beside each SRAM row
# and each table. The kit has no two-input mux, so AO22x1 stands in for one,
# with a spare inverter for its select.
export SPARE_CELLS = inv INVx2 3 buf BUFx2 2 nand2 NAND2x1 2 nor2 NOR2x1 2 \
  aoi21 AOI21x1 1 aoi22 AOI22x1 1 mux AO22x1 2 flop SDFHx1 2
export SPARE_TIE = TIELOx1 L
export SPARE_SRAM_CHANNELS = 1
export SPARE_PIN_STRIP = 1
