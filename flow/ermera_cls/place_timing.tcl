# Placed timing of the top at the slow corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# Time the functional mode as sign-off does
# The flow leaves scan_en free so that repair sees the shift paths. Here it is
# held low again, as in the functional mode's constraints.
unset -nocomplain ::env(CLS_SCAN_EN_FREE)
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_6_top_timing.rpt
set file [open $report w]

# Sort the paths by where they run
set north [get_cells -quiet {g_port* u_decoder* u_reset_sync* north_reset_n*}]
set stations [get_cells -quiet g_row*]
set partitions [get_cells u_pipe*]
set classes [list \
  "key ports to port registers" [list -from [get_ports key*]] \
  "port registers to result ports" [list -to [get_ports res*]] \
  "configuration ports in" [list -from [get_ports {cfg_in_valid cfg_in_data* cfg_out_ready}]] \
  "configuration ports out" [list -to [get_ports {cfg_in_ready cfg_out_valid cfg_out_data*}]] \
  "stations to partitions" [list -from $stations -to $partitions] \
  "partitions to stations" [list -from $partitions -to $stations] \
  "within the north zone" [list -from $north -to $north] \
  "scan inputs to partitions" [list -from [get_ports scan_in*] -to $partitions] \
  "partitions to scan outputs" [list -from $partitions -to [get_ports scan_out*]] \
]
for {set row 0} {$row < 4} {incr row} {
  set row_stations [get_cells -quiet "g_row\\\[$row\\\]*"]
  lappend classes "north zone to row $row stations" [list -from $north -to $row_stations] \
    "row $row stations to north zone" [list -from $row_stations -to $north]
}
puts $file [format "%-32s %10s %8s" "Paths" "Slack, ps" "Failing"]
foreach {name selection} $classes {
  set ends [find_timing_paths -path_delay max {*}$selection -group_path_count 100000 -endpoint_path_count 1]
  set worst ""
  set failing 0
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      incr failing
    }
  }
  if {$worst eq ""} {
    puts $file [format "%-32s %10s %8s" $name "none" "-"]
  } else {
    puts $file [format "%-32s %10.1f %8d" $name $worst $failing]
  }
}
puts $file ""

# Summarise the functional paths apart from the scan ports
# Scan inputs and outputs are timed in this mode too, but they run straight
# across the die to the partitions' chains with no register of the top.
set worst 0.0
set total 0.0
set failing 0
foreach end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  set from [get_full_name [get_property $end startpoint]]
  set to [get_full_name [get_property $end endpoint]]
  if {[string match scan_* $from] || [string match scan_* $to] || [string match u_pipe*/scan_in* $to]} {
    continue
  }
  set slack [get_property $end slack]
  set worst [expr {min($worst, $slack)}]
  set total [expr {$total + $slack}]
  incr failing
}
puts $file [format "functional setup worst slack %.1f ps, total negative slack %.1f ps, %d failing endpoints" \
  $worst $total $failing]

# Summarise the whole design
puts $file [format "setup worst slack %.1f ps, total negative slack %.1f ps, %d failing endpoints" \
  [worst_slack -max] [total_negative_slack -max] [sta::endpoint_violation_count max]]
puts $file [format "hold worst slack %.1f ps, %d failing endpoints" \
  [worst_slack -min] [sta::endpoint_violation_count min]]
puts $file ""
close $file

# Write the worst path of each kind
foreach {name selection} $classes {
  set file [open $report a]
  puts $file "Worst path: $name"
  close $file
  report_checks -path_delay max {*}$selection -fields {slew cap fanout} -digits 1 >> $report
}
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 >> $report
puts "top timing: wrote $report"
