# Checks of the placed partition

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set failures {}

# Read the committed constraints, counting every query that matches nothing. The
# scan enable is left to the constraints, so that every line of them runs.
unset -nocomplain ::env(CLS_SCAN_EN_FREE)
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_lib_cells get_clocks} {
  rename $command checked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [checked_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
read_sdc $::env(CHECK_SDC)
foreach query $::unmatched {
  lappend failures "constraint matches nothing: $query"
}
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Every endpoint and port is constrained
set setup_report $::env(REPORTS_DIR)/3_7_check_setup.rpt
check_setup -verbose > $setup_report
set file [open $setup_report]
foreach line [split [read $file] \n] {
  if {[regexp -nocase {warning|unconstrained|no clock|no input delay|no output delay|loop} $line]} {
    lappend failures "check_setup: [string trim $line]"
  }
}
close $file

# Macros are placed, fixed, inside the core, on the grid, in R0 or MY, and apart
set core [$block getCoreArea]
set grid [[$block getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend failures "macros $name and $other_name overlap"
    }
  }
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# The placer's own check: one tool returns the count of faults, another writes them
set placement_report $::env(REPORTS_DIR)/3_7_check_placement.rpt
file delete $placement_report
if {[catch {check_placement -verbose -report_file_name $placement_report} violations]} {
  lappend failures "check_placement: $violations"
} elseif {[string is integer -strict $violations] && $violations > 0} {
  lappend failures "check_placement: $violations faults"
} elseif {[file exists $placement_report] && [file size $placement_report] > 0} {
  lappend failures "check_placement: faults in $placement_report"
}

# Every supply pin is on its net, and each net is one piece
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$term getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

foreach failure $failures {
  puts "check: FAIL $failure"
}
puts "check: [llength $macros] macros, [llength $failures] failures"
if {[llength $failures]} {
  exit 1
}
puts "check: PASS"
