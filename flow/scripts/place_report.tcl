# Placement report at the slow corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_6_place_timing.rpt
set placed $::env(PLACED)

proc section {report title} {
  set file [open $report a]
  puts $file "\n$title\n"
  close $file
}

# Write the worst paths, with derates and uncertainty as the constraints give them
puts "place report: timing to $report"
set file [open $report w]
puts $file "[[ord::get_db_block] getName] after placement, slow corner, times in ps and capacitances in fF"
close $file
foreach {title from} [list "worst paths" {} \
                           "worst paths from registers and SRAMs" [list -from [all_registers -clock_pins]] \
                           "worst paths from inputs" [list -from [all_inputs]]] {
  section $report $title
  report_checks -path_delay max {*}$from -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 >> $report
}
section $report "worst hold paths"
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

# Route globally for the congestion figures
set congestion $::env(REPORTS_DIR)/3_6_place_congestion.rpt
global_route -allow_congestion -congestion_report_file $congestion -verbose

# Write the placed layout for the checks, the picture and sign-off
write_def $placed.def
write_verilog $placed.v

# Summarise
section $report summary
set file [open $report a]
puts $file [format "setup worst slack %.1f ps, total negative slack %.1f ps, %d failing endpoints" \
  [worst_slack -max] [total_negative_slack -max] [sta::endpoint_violation_count max]]
puts $file [format "hold worst slack %.1f ps, %d failing endpoints" \
  [worst_slack -min] [sta::endpoint_violation_count min]]
close $file
puts "place report: wrote $placed.def"
