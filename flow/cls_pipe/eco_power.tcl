# Supply ECO of routed cls_pipe

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the M5 supply straps
# A rail is fed only where an M5 strap crosses it inside its row. Near the SRAM
# keep-outs the nearest such strap can be 5 um away along a rail of 70 ohm/um,
# and a clock buffer there dropped 4.2 mV, over the partition's 0.5%.
set straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
}
puts "eco: [llength $straps] M5 VDD straps"

# Return the centres of the VDD and VSS strap pairs inside a row
proc strap_pairs_in {straps row y} {
  set box [$row getBBox]
  set found {}
  foreach strap $straps {
    lassign $strap sx low high
    if {$sx < [$box xMin] + 300 || $sx > [$box xMax] - 500 || $y < $low || $y > $high} {
      continue
    }
    # VSS runs 0.192 um east of VDD
    lappend found [expr {$sx + 96}]
  }
  return [lsort -integer $found]
}

# Find the clock buffers at row ends
# A cell between a row's end and its first strap pair is fed from one side
# only, so the clock buffers there, which switch every cycle, move next to that
# strap pair.
set moves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set row ""
  foreach candidate [$block getRows] {
    set rbox [$candidate getBBox]
    if {$x >= [$rbox xMin] && $x <= [$rbox xMax] && $y >= [$rbox yMin] && $y <= [$rbox yMax]} {
      set row $candidate
      break
    }
  }
  if {$row eq ""} {
    continue
  }
  set pairs [strap_pairs_in $straps $row $y]
  if {![llength $pairs]} {
    continue
  }
  if {$x < [lindex $pairs 0]} {
    set centre [lindex $pairs 0]
  } elseif {$x > [lindex $pairs end]} {
    set centre [lindex $pairs end]
  } else {
    continue
  }
  lappend moves $inst [expr {$centre - [$master getWidth] / 2}] [$box yMin]
}
puts "eco: [expr {[llength $moves] / 3}] clock buffers at row ends to move next to a strap pair"

# Move them and legalize, with every other cell held
remove_fillers
global_route -start_incremental
set moving {}
set from {}
foreach {inst x y} $moves {
  lappend moving $inst
  dict set from [$inst getName] [lindex [$inst getLocation] 0]
  $inst setLocation $x $y
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moving} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $moving {
  puts [format "eco: %s from %.2f to %.2f um" [$inst getName] [expr {[dict get $from [$inst getName]] / double($dbu)}] \
    [expr {[lindex [$inst getLocation] 0] / double($dbu)}]]
}

# Reroute the nets of the moved buffers
set nets {}
foreach {inst x y} $moves {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
      lappend nets $net
    }
  }
}
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $nets] nets to reroute"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Fill the rows again, take out the supply vias that crowd SRAM pins, and save
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
source [file join [file dirname [info script]] eco_vias.tcl]
cls_pipe_eco_vias
# The derivative's later ECO stages read this database under a name of their own
orfs_write_db $::env(RESULTS_DIR)/[expr {[info exists ::env(ECO_POWER_DB)] ? $::env(ECO_POWER_DB) : "5_route.odb"}]
