# Timing ECO of routed cls_pipe_large

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_power.odb 5_1_grt.sdc
set ::clock_tree_built 1
source $::env(CLS_PIPE_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Return the worst setup and hold slack of each corner in ps
proc eco_slacks {} {
  set figures {}
  foreach corner {slow fast} {
    lappend figures [format "%s setup %.1f hold %.1f" $corner \
      [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  }
  return [join $figures ", "]
}

# Extract the routed wires and read them at both corners
# The global router's estimate left the read-back's longest wires 10 to 20 ps
# short of what sign-off read on the extracted route.
proc eco_extract {stem} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$stem.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$stem.spef
  }
}
eco_extract 5_5_timing_routed
puts "eco: routed, [eco_slacks]"

# Return each cell's master by name
proc eco_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Place and route the cells that a repair added or resized, with every other cell held
proc eco_place_and_route {before round} {
  set block [ord::get_db_block]
  set changed {}
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  puts "eco: round $round, [llength $changed] cells added or resized"

  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  set nets {}
  foreach inst $changed {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && $net ni $nets} {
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
  puts "eco: round $round, [llength $nets] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_timing_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

# Mend slews, then repair setup and hold on the extracted wires
# The read-back's OR of ten levels crosses the SRAM field, and its longest
# wires broke the 320 ps slew limit with setup still met at global route.
# The scan inputs reach their first flip-flops with no logic, so hold repair
# there takes nothing from setup.
set before [eco_masters]
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup -setup_margin 5 -hold_margin 3 -verbose
repair_timing -hold -hold_margin 5 -setup_margin 5 -verbose
eco_place_and_route $before 1
eco_extract 5_5_timing_round1
puts "eco: after round 1, [eco_slacks]"

# Recover what the routed repair cost
# A round with nothing to mend routes nothing new.
set before [eco_masters]
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup -setup_margin 5 -hold_margin 3 -verbose
repair_timing -hold -hold_margin 3 -setup_margin 3 -verbose
eco_place_and_route $before 2
eco_extract 5_5_timing_final
puts "eco: after the ECO, [eco_slacks]"
orfs_write_db $::env(RESULTS_DIR)/5_5_timing.odb
