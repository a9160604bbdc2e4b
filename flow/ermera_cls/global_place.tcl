# After global placement of ermera_cls

# Add the spare cells, whose flip-flops join the chains
source $::env(FLOW_SCRIPTS)/spare_cells.tcl

# Stitch the scan chains by location
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
