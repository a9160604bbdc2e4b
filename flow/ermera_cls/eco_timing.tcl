# Timing ECO of routed ermera_cls

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set ::clock_tree_built 1
source $::env(ERMERA_CLS_SDC)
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
# The global router's estimate put a decoder input at +7.7 ps of hold at SS,
# which the extracted wires of the same route left at -10.9 ps.
proc eco_extract {stem} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$stem.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$stem.spef
  }
}
eco_extract 5_4_eco_routed
puts "eco: routed, [eco_slacks]"

# Return each cell's master by name
proc eco_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Place and route the cells that a repair added or resized
# Every other cell is held. A new cell that feeds a fenced register joins that
# fence: the fences are exclusive, so a delay cell for a north-zone register
# was otherwise legalized into the strips beside the band, up to 110 um away,
# where its wire broke the slew limit.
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

  set joined 0
  for {set pass 0} {$pass < 8} {incr pass} {
    set moved 0
    foreach inst $changed {
      if {[dict exists $before [$inst getName]] || [$inst getGroup] ne "NULL"} {
        continue
      }
      foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
          continue
        }
        foreach load [[$term getNet] getITerms] {
          set group [[$load getInst] getGroup]
          if {$load ne $term && $group ne "NULL"} {
            $group addInst $inst
            incr moved
            break
          }
        }
      }
    }
    incr joined $moved
    if {!$moved} {
      break
    }
  }
  puts "eco: round $round, [llength $changed] cells added or resized, $joined of them into a register's fence"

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
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

# Hold the partitions' inputs to their least input budget
# The partition's budget gives each input at least 30 ps after the mean clock
# arrival at all of its registers, which the partition's view can't see. On
# release 2.0's views, the view's hold slack at the key_tag pins stood 33 to
# 35 ps above that budget's margin, and key_tag[0] of u_pipe6 missed it by
# 12.6 ps with +31.5 ps of hold. For this session only, the partitions' clk
# pins take 42 ps of hold uncertainty in place of 8, so that repair leaves
# every partition input 40 ps of hold by the view. The constraints that
# sign-off reads are unchanged.
set_clock_uncertainty -hold 42 [get_pins u_pipe*/clk]

# Repair hold, then setup, on the extracted wires
# Hold repair may not take the setup paths of the decoder's parity below 15 ps:
# with 3 ps it put a 67 ps delay cell at a parity register's D and missed setup.
# The slews that it breaks are mended before setup is repaired.
set before [eco_masters]
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin 6 -setup_margin 15 -verbose
repair_design -slew_margin 10
repair_timing -setup -setup_margin 5 -hold_margin 3 -verbose
repair_timing -hold -hold_margin 4 -setup_margin 5 -verbose
repair_design -slew_margin 15
eco_place_and_route $before 1
eco_extract 5_4_eco_round1
puts "eco: after round 1, [eco_slacks]"

# Mend the slews of the routed repair
# Cells that the first round resized moved and took new wires, and two delay
# cells' edges ended at 326 ps against the cells' 320 ps.
set before [eco_masters]
remove_fillers
global_route -start_incremental
repair_design -slew_margin 20
eco_place_and_route $before 2
eco_extract 5_4_eco_round2

# Buffer the partition outputs that drive long wires
# The port budgets give a partition output 20 fF outside its pin. The wire of
# one scan_out reached 19.6 fF, so every output whose wire outside exceeds 17 fF
# gets a BUFx4 beside its pin, 3 um into the spine.
set before [eco_masters]
remove_fillers
global_route -start_incremental
set buffered 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {![$term isOutputSignal] || $net eq "NULL"} {
      continue
    }
    sta::redirect_string_begin
    report_net -digits 3 [get_nets [$net getName]]
    set text [sta::redirect_string_end]
    if {![regexp {Wire capacitance: ([0-9.]+)} $text -> wire]} {
      utl::error FLW 41 "No wire capacitance for [$net getName] at [$inst getName]/[[$term getMTerm] getName]."
    }
    if {$wire <= 17.0} {
      continue
    }
    lassign [$term getAvgXY] found x y
    set spine [expr {[$inst getOrient] eq "MY" ? 3.0 : -3.0}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -buffer_name eco_port \
      -location [list [expr {[ord::dbu_to_microns $x] + $spine}] [ord::dbu_to_microns $y]]
    puts [format "eco: %s/%s drives %.1f fF of wire, buffered" [$inst getName] [[$term getMTerm] getName] $wire]
    incr buffered
  }
}
puts "eco: $buffered partition outputs buffered"
eco_place_and_route $before 3
eco_extract 5_4_eco_round3
puts "eco: after round 3, [eco_slacks]"

# Recover the setup that the slew and port repairs cost
# Hold repair had turned a spine buffer of row 3's key bus into a hold cell, and
# the slew repair of round 2 put a BUFx2 behind it, which took that hop from
# +21.9 to -75.2 ps at SS. A round with nothing to mend routes nothing. A
# design's settings can ask this round for more setup margin (ECO_SETUP_MARGIN).
set margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]
set before [eco_masters]
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $margin -hold_margin 3 -verbose
eco_place_and_route $before 4
eco_extract 5_4_eco_final

# Give SLVT cells with setup to spare their RVT twins
# A design's settings can cap the share of SLVT cells (ECO_SLVT_SHARE, in
# percent). The twins keep the footprint and pins, so no wire changes.
if {[info exists ::env(ECO_SLVT_SHARE)]} {
  source [file join [file dirname [info script]] vt_recover.tcl]
}
puts "eco: after the ECO, [eco_slacks]"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
