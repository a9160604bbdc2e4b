# Trunk layers in the router

# Keep the clock trunk's nets on M7
set_net_routing -layers M7 $trunk_nets
