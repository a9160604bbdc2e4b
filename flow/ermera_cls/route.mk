# ermera_cls settings from the clock tree on

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Corners
# Placement times the slow corner alone. From the clock tree on, both corners
# are loaded, each with the partition's own view of that corner, so that hold
# is repaired at FF against the partition's fast clock-to-output.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PIPE_VIEWS)/cls_pipe_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PIPE_VIEWS)/cls_pipe_fast.lib

# Clock tree
# The pre-tree hook builds the trunk down the spine, its taps, the stubs to
# the partitions' clk pins and the branch heads. The tree builder makes only
# the levels under the branch heads, which the trunk script names. The
# post-tree hook balances the branches with delay buffers and repairs timing
# once the constraints are read again.
export PRE_CTS_TCL = $(ERMERA_CLS_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(ERMERA_CLS_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export ERMERA_CLS_SDC = $(PROJECT_ROOT)/constraints/ermera_cls_func.sdc
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} $(CTS_SKEW_ARGS)

# Timing repair
# Hold keeps 10 ps over the uncertainty. With 5 ps, an input port register
# missed hold at FF by 0.5 ps in sign-off, with extracted parasitics.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 5

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(ERMERA_CLS_DIR)/global_route.tcl
export SKIP_REPORT_METRICS = 1

# Timing ECO
# Sign-off read row 3's result hop to the north zone 12 ps worse than the
# ECO's own extraction (+7.2 against -5.3 ps at 769.2 ps), so the ECO's last
# setup round keeps 20 ps in hand.
export ECO_SETUP_MARGIN = 20

# Partition insertion
# Mean clock insertion at the partition's port registers, from the routed
# partition's own tree, in ps. make reads them from the partition's clock stage
# and passes them in.
export PIPE_PORT_CLOCK_slow
export PIPE_PORT_CLOCK_fast

# GDS
# The partitions' own GDS is merged into the top's.
export ADDITIONAL_GDS = $(PIPE_VIEWS)/cls_pipe.gds
