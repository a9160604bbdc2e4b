# Worst placed paths of cls_pipe_large, with input pins for the path split

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# Time the functional mode as sign-off does, with scan_en held low
unset -nocomplain ::env(CLS_SCAN_EN_FREE)
read_sdc $::env(PIPE_SDC)
estimate_parasitics -placement

# Write the worst setup and hold paths, and the worst setup path between
# registers and SRAMs, which no port budget takes a share of
set fields {slew cap input_pins fanout}
set reports $::env(REPORTS_DIR)
report_checks -path_delay max -fields $fields -digits 1 > $reports/3_6_path_setup.rpt
report_checks -path_delay min -fields $fields -digits 1 > $reports/3_6_path_hold.rpt
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -fields $fields -digits 1 > $reports/3_6_path_registers.rpt
puts [format "paths: setup %.1f ps, hold %.1f ps, between registers %.1f ps" [worst_slack -max] [worst_slack -min] \
  [get_property [find_timing_paths -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins]] slack]]
