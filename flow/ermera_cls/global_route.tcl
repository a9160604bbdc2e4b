# Before global routing of ermera_cls

# Layer adjustments
# M3 keeps more of its tracks, because the spine's vertical wires crowd it
# beside the north-east corner of u_pipe0. With 0.2 there, as on M2, M4 and M5,
# one gcell edge at (221.7, 595.1) um stayed one track over. M6 and M7 reach
# no cell pins and carry the long buses.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER) 0.2
set_global_routing_layer_adjustment M3 0.1
set_global_routing_layer_adjustment M4-M5 0.2
set_global_routing_layer_adjustment M6-M7 0.1
