# ECO layers in the router

# Keep the nets of a metal-only ECO on its layers
set_net_routing -layers $eco_layers $eco_nets
