# After the clock tree of cls_pipe

set block [ord::get_db_block]

# Find the leaf buffers of the register tree
# A leaf buffer drives flip-flops and is reached from clk through buffers
# alone. Subtrees behind other clock gates are left out.
set clock_net [[$block findBTerm clk] getNet]
proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}
proc on_free_tree {net root} {
  for {set depth 0} {$depth < 20} {incr depth} {
    if {$net eq $root} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || $net eq $clock_net || [dict exists $leaves [$net getName]]} {
    continue
  }
  if {![on_free_tree $net $clock_net]} {
    continue
  }
  set driver [[driver_of $net] getInst]
  set box [$driver getBBox]
  dict set leaves [$net getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] $driver]
}
if {![dict size $leaves]} {
  error "cts: no leaf buffers on the free-running register tree"
}

# Hang each SRAM's clock gate on the branch of the nearest leaf buffer
# The gate takes a leaf buffer's place in the tree and drives its SRAM alone,
# so the SRAM is clocked at the registers' leaf level. Hung on a leaf net
# itself, two SRAMs' clock pins took that net's slew over the limit.
set dbu [$block getDbUnitsPerMicron]
foreach {name gate_name} $::cls_pipe_sram_gates {
  set gate [$block findInst $gate_name]
  set box [$gate getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  dict for {net place} $leaves {
    lassign $place px py driver
    set distance [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net $driver]
    }
  }
  lassign $best distance leaf driver
  set input [[$driver findITerm A] getNet]
  [$gate findITerm CLK] connect $input
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  puts "cts: [string map {\\ {}} $name] gated by [string map {\\ {}} $gate_name] on [$input getName] beside leaf [$driver getName], [format %.1f $distance] um away"
}
global_connect
detailed_placement

# Time against the built tree
# The port budgets count from the mean arrival at the registers, so the
# constraints are read again now that the tree exists.
set ::clock_tree_built 1
source $::env(CLS_PIPE_SDC)
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/port_clocks.tcl

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
source $::env(FLOW_SCRIPTS)/port_clocks.tcl
