# Route repair of routed cls_pipe_large

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_timing.odb 5_1_grt.sdc

set block [ord::get_db_block]

# Return the signal nets named in a detailed route's violation report
proc violating_nets {report} {
  set names {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni {VDD VSS} && $name ni $names} {
        lappend names $name
      }
    }
  }
  close $file
  return $names
}

proc violation_count {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# Route the nets of the remaining violations again
# The last detailed route of the ECOs can end with a few violations, which a
# second route of those nets alone may clear. Their wires are destroyed and
# the guides rebuilt, so the router starts them anew.
set report $::env(REPORTS_DIR)/5_5_timing_drc.rpt
for {set round 1} {$round <= 3} {incr round} {
  set count [violation_count $report]
  set names [violating_nets $report]
  puts "eco routes: round $round, $count violations on [llength $names] signal nets"
  if {!$count || ![llength $names]} {
    break
  }
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 71 "No net $name, named in $report."
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco routes: $name routed again"
  }
  global_route -end_incremental
  set report $::env(REPORTS_DIR)/5_5_routes_drc_$round.rpt
  detailed_route -output_drc $report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}
puts "eco routes: [violation_count $report] violations left, in $report"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
