# Wire parasitics of cls_pipe

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires as M5, where the tree is routed. The platform's figure is
# about 2.7 times M5's resistance and makes the tree look far slower than it is.
set_wire_rc -clock -layer M5
