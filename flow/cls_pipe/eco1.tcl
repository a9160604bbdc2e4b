# ECO 1 of cls_pipe: no hit on an action entry of priority 0

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(CLS_PIPE_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(REPORTS_DIR)

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the routing layers of a net's wire
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL"} {
      dict incr layers [$layer getName]
    }
  }
  return [lsort [dict keys $layers]]
}

proc microns {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

# Return the one scan flip-flop whose name starts with the RTL register's
proc p22_register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first "${name}\$" [$inst getName]] == 0 && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco1: [llength $found] flip-flops for $name, expected one"
  }
  return [lindex $found 0]
}

# Find the P22 registers of each table
# A register has only QN, so its net carries the complement of the RTL bit.
# The hit's loads other than the next flip-flop's scan input are the merge.
set tables {range exact}
foreach table $tables {
  set hit [p22_register ${table}_hit]
  set hit_net [[$hit findITerm QN] getNet]
  set merge_pins {}
  foreach term [$hit_net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    if {[[$term getMTerm] getName] eq "SI" && [string match SDFH* [[[$term getInst] getMaster] getName]]} {
      continue
    }
    lappend merge_pins $term
  }
  if {![llength $merge_pins]} {
    error "eco1: ${table}_hit drives no merge logic"
  }
  set priority_nets {}
  set points [list [centre $hit]]
  for {set bit 24} {$bit < 32} {incr bit} {
    set entry [p22_register "${table}_entry\\\[$bit\\\]"]
    lappend priority_nets [[$entry findITerm QN] getNet]
    lappend points [centre $entry]
  }
  foreach term $merge_pins {
    lappend points [centre [$term getInst]]
  }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  dict set found $table [dict create hit $hit hit_net $hit_net merge_pins $merge_pins \
    priority_nets $priority_nets x [expr {$sum_x / [llength $points]}] y [expr {$sum_y / [llength $points]}]]
  puts "eco1: ${table}_hit [$hit getName] drives [llength $merge_pins] merge pins,\
    registers centred at [microns [dict get $found $table x]] [microns [dict get $found $table y]] um"
}

# Time the merge before the change
# The release's own parasitics order the tables below. The ECO's paths are
# timed after the final stage, on its extracted parasitics.
read_spef $::env(ECO_START_SPEF)
foreach table $tables {
  set net [get_nets [[dict get $found $table hit_net] getName]]
  foreach {corner kind} {slow max fast min} {
    set path [find_timing_paths -through $net -path_delay $kind -corner $corner]
    if {![llength $path]} {
      error "eco1: no $kind path through ${table}_hit at $corner"
    }
    if {$kind eq "max"} {
      dict set setup_slack $table [get_property $path slack]
    }
    puts [format "eco1: before, %s_hit %s %s slack %.1f ps to %s" $table $corner \
      [expr {$kind eq "max" ? "setup" : "hold"}] [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}

# Collect the spare clusters
# Spares are named spare_CLUSTER_KIND_N, and a cluster's inputs share its tie net.
set clusters {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(.+)_(inv|buf|nand2|nor2|aoi21|aoi22|mux)_([0-9]+)$} [$inst getName] -> cluster kind number]} {
    continue
  }
  dict lappend clusters $cluster $inst
}
puts "eco1: [dict size $clusters] spare clusters"

# Return the free spare of a kind in a cluster, or NULL
proc free_spare {cluster kind} {
  foreach inst [dict get $::clusters $cluster] {
    if {[regexp "^spare_${cluster}_${kind}_\[0-9\]+\$" [$inst getName]] && ![dict exists $::used [$inst getName]]} {
      return $inst
    }
  }
  return NULL
}

# Gate mapping of one table
# The priority bits arrive inverted, so a NAND of two is their OR. Two NORs of
# those give the zero detect of each half, and the AO22 ORs their AND with the
# inverted hit, giving the inverted valid that replaces the inverted hit. The
# AOI21 and AOI22 serve as NAND2s with their other inputs left tied low.
set mapping {
  nand2 {A B} {0 1} pair_0
  nand2 {A B} {2 3} pair_1
  aoi21 {A1 A2} {4 5} pair_2
  aoi22 {A1 A2} {6 7} pair_3
  nor2 {A B} {pair_0 pair_1} zero_low
  nor2 {A B} {pair_2 pair_3} zero_high
  mux {A1 A2 B1 B2} {zero_low zero_high hit hit} valid_n
}
set needed {}
foreach {kind pins inputs output} $mapping {
  dict incr needed $kind
}

# Choose the nearest cluster that holds a whole mapping for each table
# The table with the least setup slack through its hit chooses first.
set used {}
set choice {}
foreach table [lsort -command {apply {{a b} {
    expr {[dict get $::setup_slack $a] < [dict get $::setup_slack $b] ? -1 : 1}}}} $tables] {
  set best ""
  foreach cluster [dict keys $clusters] {
    set enough 1
    dict for {kind count} $needed {
      set free 0
      foreach inst [dict get $clusters $cluster] {
        if {[regexp "^spare_${cluster}_${kind}_\[0-9\]+\$" [$inst getName]] && ![dict exists $used [$inst getName]]} {
          incr free
        }
      }
      if {$free < $count} {
        set enough 0
      }
    }
    if {!$enough || [dict exists $choice $cluster]} {
      continue
    }
    lassign [centre [lindex [dict get $clusters $cluster] 0]] x y
    set distance [expr {abs($x - [dict get $found $table x]) + abs($y - [dict get $found $table y])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $cluster
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco1: no spare cluster left for $table"
  }
  dict set choice $best $table
  dict set found $table cluster $best
  puts "eco1: $table takes cluster $best, [microns $best_distance] um from its registers"
}

# Connect the gates
# The global router keeps its routes of the other nets while the netlist is
# edited, so that only the touched nets get new guides.
global_route -start_incremental
set gate_report [open $report_dir/eco1_gates.tsv w]
puts $gate_report "table\tspare\tcell\tfunction\tinputs\toutput"
set touched {}
set extended {}
foreach table $tables {
  set cluster [dict get $found $table cluster]
  set hit_net [dict get $found $table hit_net]
  set priority_nets [dict get $found $table priority_nets]
  set nets {}
  foreach {kind pins inputs output} $mapping {
    set inst [free_spare $cluster $kind]
    dict set used [$inst getName] 1
    $inst setDoNotTouch 0
    set net [odb::dbNet_create $block eco1_${table}_$output]
    dict set nets $output $net
    lappend touched $net
    set names {}
    foreach pin $pins input $inputs {
      if {[string is integer $input]} {
        set source [lindex $priority_nets $input]
        lappend names "${table}_entry\[[expr {24 + $input}]\]"
      } elseif {$input eq "hit"} {
        set source $hit_net
        lappend names ${table}_hit
      } else {
        set source [dict get $nets $input]
        lappend names eco1_${table}_$input
      }
      set term [$inst findITerm $pin]
      set tie [$term getNet]
      if {$tie ne "NULL"} {
        lappend touched $tie
      }
      $term disconnect
      $term connect $source
      if {[string is integer $input]} {
        lappend extended $source
      } else {
        lappend touched $source
      }
    }
    [$inst findITerm Y] connect $net
    $inst setDoNotTouch 1
    puts $gate_report [join [list $table [$inst getName] [[$inst getMaster] getName] $kind [join $names ,] $output] \t]
    puts "eco1: [$inst getName] [[$inst getMaster] getName] ([join $names ,]) -> eco1_${table}_$output"
  }

  # Move the merge from the hit to the valid
  set valid_n [dict get $nets valid_n]
  foreach term [dict get $found $table merge_pins] {
    $term disconnect
    $term connect $valid_n
  }
  puts "eco1: [llength [dict get $found $table merge_pins]] merge pins of ${table}_hit moved to [$valid_n getName]"
}
close $gate_report

# Route the touched nets again
# Nets that lost pins, and the new ones, are taken out and drawn again from the
# new guides. A priority bit's net only gains a pin, so it keeps its wire and
# the router adds the branch. Every other net keeps its wiring.
set touched [lsort -unique $touched]
set extended [lsort -unique $extended]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco1: [llength $touched] nets to route again, [llength $extended] to extend"

# Keep the new wires off M6
# The SRAMs block M1 to M4, so a net that crosses one needs M5. M6 carries the
# reserved bands and the long east-west nets, and its mask stays as released.
# Holding single nets to layers takes a command of the layout tool's own, so
# its make include names a hook for it.
set eco_layers M2-M5
set eco_nets {}
foreach net [concat $touched $extended] {
  if {"M6" ni [wire_layers $net]} {
    lappend eco_nets [$net getName]
  } else {
    puts "eco1: [$net getName] keeps its released M6 wire and is not held"
  }
}
if {![info exists ::env(ECO_LAYER_HOOK)]} {
  error "eco1: no hook to hold the ECO's nets to $eco_layers"
}
source $::env(ECO_LAYER_HOOK)
puts "eco1: [llength $eco_nets] nets held to $eco_layers"

global_route -end_incremental
detailed_route -output_drc $report_dir/eco1_route_drc.rpt -droute_end_iter 64 -verbose 1

# Check that every touched net is routed
foreach net [concat $touched $extended] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "eco1: [$net getName] has no wire after routing"
  }
  puts "eco1: routed [$net getName], [microns [$wire getLength]] um on [join [wire_layers $net] {, }]"
}
check_antennas

write_db $::env(RESULTS_DIR)/6_1_fill.odb
