# After the clock tree of ermera_cls

# Time against the built tree
# The port budgets count from the mean arrival at the top's registers, so the
# constraints are read again now that the tree exists.
set ::clock_tree_built 1
source $::env(ERMERA_CLS_SDC)
estimate_parasitics -placement

# Balance the trunk's branches against the partitions' insertion
# The constraints are read again after it, because the port budgets count
# from the mean arrival that the added delay moves.
source [file join [file dirname [info script]] clock_balance.tcl]
detailed_placement
source $::env(ERMERA_CLS_SDC)
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/port_clocks.tcl
source [file join [file dirname [info script]] clock_report.tcl]

# Repair setup, and hold at both corners
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
source $::env(FLOW_SCRIPTS)/port_clocks.tcl
source [file join [file dirname [info script]] clock_report.tcl]
