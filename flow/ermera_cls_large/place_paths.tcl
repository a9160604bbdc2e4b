# Worst placed paths of the top, with input pins for the path split

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# Time the functional mode as sign-off does
unset -nocomplain ::env(CLS_SCAN_EN_FREE)
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# Write the worst setup and hold paths
set fields {slew cap input_pins fanout}
report_checks -path_delay max -fields $fields -digits 1 > $::env(REPORTS_DIR)/3_6_path_setup.rpt
report_checks -path_delay min -fields $fields -digits 1 > $::env(REPORTS_DIR)/3_6_path_hold.rpt

# Write the key and result hops of each row
# A hop runs between the north zone's port registers of the row's two
# instances and the row's stations.
set table $::env(REPORTS_DIR)/3_6_hops.rpt
set file [open $table w]
puts $file [format "%-4s %14s %14s %14s %14s" Row "Key setup" "Key hold" "Result setup" "Result hold"]
for {set row 0} {$row < 4} {incr row} {
  set key_from [get_cells -quiet [list "g_port\\\[[expr {2 * $row}]\\\].key*" "g_port\\\[[expr {2 * $row + 1}]\\\].key*"]]
  set result_to [get_cells -quiet [list "g_port\\\[[expr {2 * $row}]\\\].result*" "g_port\\\[[expr {2 * $row + 1}]\\\].result*"]]
  set key_to [get_cells -quiet "g_row\\\[$row\\\].u_station.key*"]
  set result_from [get_cells -quiet "g_row\\\[$row\\\].u_station.result*"]
  foreach {name from to} [list key $key_from $key_to result $result_from $result_to] {
    if {![llength $from] || ![llength $to]} {
      utl::error FLW 71 "No $name registers found for the hop of row $row."
    }
    foreach check {max min} {
      set path [find_timing_paths -path_delay $check -from $from -to $to]
      if {![llength $path]} {
        utl::error FLW 72 "No $name path of row $row at $check."
      }
      set slack($name,$check) [get_property $path slack]
      if {$row == 3} {
        report_checks -path_delay $check -from $from -to $to -fields $fields -digits 1 \
          > $::env(REPORTS_DIR)/3_6_path_${name}_row3_$check.rpt
      }
    }
  }
  puts $file [format "%-4d %14.1f %14.1f %14.1f %14.1f" $row $slack(key,max) $slack(key,min) \
    $slack(result,max) $slack(result,min)]
}
close $file
puts "paths: wrote $table"
