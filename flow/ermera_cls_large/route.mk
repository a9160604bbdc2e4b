# ermera_cls_large settings from the clock tree on

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Corners
# From the clock tree on, both corners are loaded, each with the partition's
# own view of that corner, so that hold is repaired at FF against the
# partition's fast clock-to-output.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PIPE_VIEWS)/cls_pipe_large_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PIPE_VIEWS)/cls_pipe_large_fast.lib

# Clock tree
# The trunk down the spine, its taps and stubs, the balance against the
# partition's insertion and the repair after the tree are release 2.0's.
export PRE_CTS_TCL = $(TOP_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export ERMERA_CLS_SDC = $(PROJECT_ROOT)/constraints/ermera_cls_large_func.sdc
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} $(CTS_SKEW_ARGS)

# Timing repair
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 5

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/global_route.tcl
export SKIP_REPORT_METRICS = 1

# Timing ECO
# Sign-off read row 3's result hop 11 ps worse than the ECO's own extraction
# (+7.9 against -3.2 ps), so the ECO's last setup round keeps 20 ps in hand.
export ECO_SETUP_MARGIN = 20

# The repairs left 26.3% of the top's cells SLVT, against the specification's
# 25%, most of them buffers of the spine buses with over 65 ps of setup slack.
# The ECO gives RVT back to the cells with the most slack until 20% are SLVT,
# each keeping 25 ps over the last round's margin.
export ECO_SLVT_SHARE = 20

# Partition insertion
# Mean clock insertion at the partition's port registers, from the routed
# partition's own tree, in ps. make reads them from the partition's clock stage
# and passes them in.
export PIPE_PORT_CLOCK_slow
export PIPE_PORT_CLOCK_fast

# The partition's latest register is clocked 48 ps after its port registers'
# mean at SS (276.1 against 227.7 ps in its clock stage's report), so its
# view's insertion may read up to 50 ps above that mean, against 30 in cls_pipe.
export PIPE_VIEW_INSERTION_SPREAD = 50

# GDS
export ADDITIONAL_GDS = $(PIPE_VIEWS)/cls_pipe_large.gds
