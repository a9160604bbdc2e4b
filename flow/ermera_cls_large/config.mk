# ermera_cls_large layout settings

LARGE_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(abspath $(LARGE_DIR)/../..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

# The derivative's top has release 2.0's floorplan, pins, fences, scan,
# placement and power grid. The power grid takes the partition's name.
TOP_SCRIPTS = $(PROJECT_ROOT)/flow/ermera_cls

export DESIGN_NAME = ermera_cls_large
export DESIGN_NICKNAME = ermera_cls_large
export PLATFORM = asap7

# Libraries
# LVT comes first, so flip-flops and clock buffers are LVT. Corner WC is the
# slow corner that placement times against.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
PIPE_VIEWS ?= $(PROJECT_ROOT)/build/cls_pipe_large/views
export ADDITIONAL_LEFS = $(PIPE_VIEWS)/cls_pipe_large.lef
export ADDITIONAL_LIBS = $(wildcard $(PIPE_VIEWS)/cls_pipe_large_slow.lib)

# DFFHQx4 has no scan twin, and scan flip-flops must stay free for sizing.
# The override is needed because the platform sets this list after us.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

# Netlist and constraints
export VERILOG_FILES = $(PROJECT_ROOT)/build/ermera_cls_large/synth/ermera_cls_large.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/ermera_cls_large_func.sdc
export CLS_SCAN_EN_FREE = 1
export LAYER_PARASITICS_FILE = $(TOP_SCRIPTS)/wire_rc.tcl

# Floorplan
# The die follows from the partition's outline: two partitions and the spine
# across, four rows and the north zone down.
export TOP_SPINE_WIDTH = 50
export TOP_NORTH_DEPTH = 40
export TOP_CHANNEL_WIDTH = 5
TOP_OUTLINE = tclsh $(TOP_SCRIPTS)/outline.tcl
TOP_OUTLINE_ARGS = $(ADDITIONAL_LEFS) $(TOP_SPINE_WIDTH) $(TOP_NORTH_DEPTH) $(TOP_CHANNEL_WIDTH)
export DIE_AREA := $(shell $(TOP_OUTLINE) die $(TOP_OUTLINE_ARGS))
export CORE_AREA := $(shell $(TOP_OUTLINE) core $(TOP_OUTLINE_ARGS))
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_FLOORPLAN_TCL = $(TOP_SCRIPTS)/floorplan.tcl
export IO_CONSTRAINTS = $(TOP_SCRIPTS)/pins.tcl

# Fences
# Station strips 5.4 um wide along both partition edges, and the north zone's
# registers in a band between a strip for the port buffers and a strip for
# logic and repeaters.
export TOP_STATION_STRIP = 5.4
export TOP_NORTH_PIN_STRIP = 2.16
export TOP_NORTH_LOGIC_STRIP = 8.1

# Rows
# The vertical keep-out is over half the channel width, so no row, and no tap,
# is left in a channel.
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2.7

# The partitions need no placement halo beyond the row keep-out, because their
# pins face the spine where the stations must stand close to them.
export MACRO_PLACE_HALO = 0 0

# Power grid
# The M5 straps' pitch and offset are shared with the pin placer, which keeps
# the north edge's M5 pins clear of them.
export PDN_TCL = $(TOP_SCRIPTS)/pdn.tcl
export PARTITION_CELL = cls_pipe_large
export TOP_M5_STRAP_PITCH = 5.4
export TOP_M5_STRAP_OFFSET = 4.3

# Placement
export PLACE_DENSITY = 0.70
export POST_RESIZE_TCL = $(LARGE_DIR)/resize.tcl

# Scan chains
# Chains 0 to 63 run through the partitions, so the top stitches 64 to 71 over
# its own flip-flops. The reset synchronizer's first stage must feed nothing but
# its second stage, so the second stage follows it in its chain and it never
# ends one.
export POST_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/global_place.tcl
export SCAN_FIRST_CHAIN = 64
export SCAN_CHAIN_COUNT = 8
export SCAN_NO_TAIL = u_reset_sync.first_stage_n*
export SCAN_FOLLOW = u_reset_sync.first_stage_n$$_DFF_P_ u_reset_sync.sync_rst_n$$_DFF_P_
export SCAN_CHAINS_FILE = $(WORK_HOME)/scan_chains.json

# Spare cells
# Clusters stand along the north zone's fence and in each row's station
# fences. AO22x1 stands in for the two-input mux that the kit lacks.
export SPARE_CELLS = inv INVx2 3 buf BUFx2 2 nand2 NAND2x1 2 nor2 NOR2x1 2 \
  aoi21 AOI21x1 1 aoi22 AOI22x1 1 mux AO22x1 2 flop SDFHx1 2
export SPARE_TIE = TIELOx1 L
export SPARE_FENCES = north_zone 6 row*_west 2 row*_east 2
