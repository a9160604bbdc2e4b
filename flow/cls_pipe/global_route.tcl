# Before global routing of cls_pipe

# The nets between the strip and the SRAM field run one track over the adjusted
# capacity at the strip's east edge, while 15% of all tracks are in use. An
# adjustment of 0.15, below the platform's 0.25, leaves more of those tracks to
# the global router. The detailed router closes there.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M5 0.15

# M6 reaches no cell pins, so it keeps all its tracks. With 0.15 and then 0.05 it
# still ran one track over on two gcells at the strip's east edge, where the nets
# from the strip cross the middle row's SRAMs on M6.
set_global_routing_layer_adjustment M6 0.0
