# cls_pipe_large settings from the clock tree on

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Corners
# Placement times the slow corner alone. From the clock tree on, both corners
# are loaded, with both SRAMs' views in each, so that hold is repaired at FF too.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock tree
# The SRAMs' clock gates are hung on the register tree after it is built, as
# in cls_pipe. Timing is repaired in the post-tree hook, after the constraints
# are read again.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/cls_pipe/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cls_pipe/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLS_PIPE_SDC = $(PROJECT_ROOT)/constraints/cls_pipe_large_func.sdc
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} $(CTS_SKEW_ARGS)

# Timing repair
# Hold keeps 10 ps over the uncertainty, because hold inside a partition reads
# a few ps worse in flat timing than alone.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 5

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/cls_pipe/global_route.tcl
