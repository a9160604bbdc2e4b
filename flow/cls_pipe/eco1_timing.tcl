# Merge paths of cls_pipe before and after ECO 1

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_DB)
set ::clock_tree_built 1
read_sdc $::env(CLS_PIPE_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(TIMING_SPEF)
set label $::env(TIMING_LABEL)
set report [open $::env(TIMING_REPORT) w]

# Find the nets of the merge
# The hit registers' QN nets exist in both layouts, and the ECO's own nets are
# named eco1_TABLE_*.
set nets {}
foreach table {range exact} {
  set hits [get_cells -quiet "${table}_hit\$*"]
  if {[llength $hits] != 1} {
    error "eco1 timing: [llength $hits] cells for ${table}_hit"
  }
  lappend nets [get_full_name [get_nets -of_objects [get_pins -of_objects $hits -filter "direction == output"]]]
  foreach net [get_nets -quiet "eco1_${table}_*"] {
    lappend nets [get_full_name $net]
  }
}

# Report the worst path through each net at each corner
proc slack_of {paths} {
  if {![llength $paths]} {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}
puts $report "layout\tgrade\tnet\tsetup_slow_ps\thold_fast_ps"
foreach net $nets {
  set setup [slack_of [find_timing_paths -through [get_nets $net] -path_delay max -corner slow]]
  set hold [slack_of [find_timing_paths -through [get_nets $net] -path_delay min -corner fast]]
  puts $report "$label\t$::env(CLS_GRADE)\t$net\t$setup\t$hold"
  puts "eco1 timing: $label $::env(CLS_GRADE) $net setup $setup ps at slow, hold $hold ps at fast"
}
set setup [slack_of [find_timing_paths -path_delay max -corner slow]]
set hold [slack_of [find_timing_paths -path_delay min -corner fast]]
puts $report "$label\t$::env(CLS_GRADE)\tall\t$setup\t$hold"
puts "eco1 timing: $label $::env(CLS_GRADE) worst setup $setup ps at slow, hold $hold ps at fast"
close $report

# Show the worst setup path through each table's merge input
foreach net [lsearch -all -inline -glob $nets *valid_n] {
  report_checks -through [get_nets $net] -path_delay max -corner slow -fields {slew cap fanout} -digits 1
}
