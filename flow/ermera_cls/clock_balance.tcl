# Balance of the clock trunk's branches

# Read a pin's clock arrival at one corner, midway between early and late
proc trunk_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    utl::error FLW 61 "No clock arrival at [get_full_name $pin] at $corner."
  }
  return [expr {($early + $late) / 2}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Name the branches, the pins at their heads and the pins to read
# Each branch's delay is added ahead of its head: the north zone's registers,
# each clock gate of the north zone, the stations of each row, and the stubs
# of each row's two partitions together. A branch is read at its head's
# output, below which nothing changes while delay is added.
set heads [dict create north [list [get_pins clk_north_buffer/A]]]
set probes [dict create north [list [get_pins clk_north_buffer/Y]]]
for {set row 0} {$row < 4} {incr row} {
  dict set heads stations_$row [list [get_pins clk_stations_${row}_buffer/A]]
  dict set probes stations_$row [list [get_pins clk_stations_${row}_buffer/Y]]
  dict set heads partitions_$row [get_pins [list clk_stub_[expr {2 * $row}]_buffer/A clk_stub_[expr {2 * $row + 1}]_buffer/A]]
  dict set probes partitions_$row [get_pins [list u_pipe[expr {2 * $row}]/clk u_pipe[expr {2 * $row + 1}]/clk]]
}

# Find the registers behind each clock gate of the north zone
# A gate's branch is its own CLK pin, and its registers are found through the
# buffers of its tree.
proc gated_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend found [string map {\\ {}} [$inst getName]]
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[gated_registers [$output getNet]]
        }
      }
    }
  }
  return $found
}

proc clock_gates_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend found $inst
    } elseif {![[$inst getMaster] isSequential]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[clock_gates_below [$output getNet]]
        }
      }
    }
  }
  return $found
}

set ::register_branch [dict create]
set gates [clock_gates_below [[ord::get_db_block] findNet clk_north_gates]]
foreach gate $gates {
  # The branch names the delay buffers, so it must hold no bracket, which a
  # netlist reads as a bus bit.
  set branch gate_[string map {\\ {} . _ [ _ ] _} [$gate getName]]
  dict set heads $branch [list [get_pins [$gate getName]/CLK]]
  dict set probes $branch [list [get_pins [$gate getName]/GCLK]]
  foreach output [$gate getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      foreach name [gated_registers [$output getNet]] {
        dict set ::register_branch $name $branch
      }
    }
  }
}
puts "balance: [llength $gates] clock gates under clk_north_gates, [dict size $::register_branch] registers behind them"
if {![llength $gates]} {
  utl::error FLW 62 "No clock gate found under clk_north_gates."
}

# Check the partition's insertion against its timing view
# The balance takes the mean insertion at the partition's port registers,
# measured on its own routed tree (PIPE_PORT_CLOCK_slow and _fast). The view's
# max_clock_tree_path is its latest register, looked up at the slew that the
# clk pin sees. The port registers stand within 30 ps of the end of
# cls_pipe's tree at SS, so the two must agree that closely there, or within
# PIPE_VIEW_INSERTION_SPREAD ps where a partition's settings give it. At FF
# the latest register is another.
proc view_insertion {corner} {
  set partition [expr {[info exists ::env(PARTITION_CELL)] ? $::env(PARTITION_CELL) : "cls_pipe"}]
  set found ""
  foreach path $::env([string toupper $corner]_LIB_FILES) {
    if {[string match */${partition}_$corner.lib $path]} {
      set found $path
    }
  }
  if {$found eq ""} {
    utl::error FLW 63 "No $partition view of the $corner corner among the libraries."
  }
  set file [open $found]
  set text [read $file]
  close $file
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
    utl::error FLW 64 "No max_clock_tree_path table in $found."
  }
  if {$template eq "scalar"} {
    return [lindex [split $values ,] 0]
  }
  set start [string first "lu_table_template($template)" $text]
  if {$start < 0 || ![regexp {index_1\("([^"]+)"\)} [string range $text $start [expr {$start + 400}]] -> slews]} {
    utl::error FLW 65 "No template $template in $found."
  }
  set slews [split $slews ,]
  set values [split $values ,]
  set slew [get_property [get_pins u_pipe0/clk] slew_max]
  for {set index 1} {$index < [llength $slews] - 1 && [lindex $slews $index] < $slew} {incr index} {}
  set low [lindex $slews [expr {$index - 1}]]
  set high [lindex $slews $index]
  set share [expr {($slew - $low) / ($high - $low)}]
  set insertion [expr {[lindex $values [expr {$index - 1}]] + $share * ([lindex $values $index] - [lindex $values [expr {$index - 1}]])}]
  puts [format "balance: %s partition insertion %.1f ps at a clk slew of %.1f ps, from %s" $corner $insertion $slew [file tail $found]]
  return $insertion
}

# Measure each branch's own insertion below the pins read
proc branch_offsets {probes corner internal} {
  set times [dict create]
  dict for {pin time} [dict get [::clock_arrival::sinks clk] $corner] {
    set name [string map {\\ {}} [get_full_name [$pin instance]]]
    if {[regexp {^g_row\[(\d)\]\.u_station\.} $name -> row]} {
      dict lappend times stations_$row $time
    } elseif {[dict exists $::register_branch $name]} {
      dict lappend times [dict get $::register_branch $name] $time
    } else {
      dict lappend times north $time
    }
  }
  set offsets [dict create]
  dict for {branch pins} $probes {
    set probe [mean [lmap pin $pins {trunk_arrival $pin $corner}]]
    if {[string match partitions_* $branch]} {
      dict set offsets $branch $internal
    } else {
      dict set offsets $branch [expr {[mean [dict get $times $branch]] - $probe}]
    }
  }
  return $offsets
}

# Read a branch's arrival at both corners
proc branch_arrival {pins offsets} {
  set arrival {}
  foreach corner {slow fast} {
    lappend arrival [expr {[mean [lmap pin $pins {trunk_arrival $pin $corner}]] + [dict get $offsets $corner]}]
  }
  return $arrival
}

# Weigh a branch's distance from the target at both corners
# Setup at SS has the least room, so a picosecond at FF counts a quarter as
# much. Hold repair can mend what is left at FF.
proc balance_cost {arrival target} {
  return [expr {max(abs([lindex $arrival 0] - [lindex $target 0]), abs([lindex $arrival 1] - [lindex $target 1]) / 4.0)}]
}

# Add delay buffers ahead of a group of branches
# A group takes another buffer while that brings it nearer the target at both
# corners, since a chain of buffers and a partition's own tree do not scale
# alike from SS to FF. The last buffer is then sized to the drive that brings
# the group nearest.
set ::delay_cell BUFx2_ASAP7_75t_SL
set ::trim_cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL}
set ::delays_added 0

proc group_arrival {members} {
  set arrivals [lmap branch $members {branch_arrival [dict get $::probes $branch] [dict get $::offsets $branch]}]
  return [list [mean [lmap arrival $arrivals {lindex $arrival 0}]] [mean [lmap arrival $arrivals {lindex $arrival 1}]]]
}

proc delay_group {name pins members target} {
  set cells [get_cells -of_objects $pins]
  set location [lmap value [lrange [[[ord::get_db_block] findInst [get_full_name [lindex $cells 0]]] getLocation] 0 1] \
    {ord::dbu_to_microns $value}]
  set arrival [group_arrival $members]
  set step {12.0 8.0}
  set last ""
  for {set count 0} {$count < 40} {incr count} {
    set next [lmap value $arrival delay $step {expr {$value + $delay}}]
    if {[balance_cost $next $target] >= [balance_cost $arrival $target]} {
      break
    }
    unset_dont_touch $cells
    set last [insert_buffer -load_pins $pins -buffer_cell $::delay_cell -location $location \
      -buffer_name clk_delay_$name -net_name clk_delay_$name]
    set_dont_touch [concat $cells [get_cells [get_full_name $last]]]
    estimate_parasitics -placement
    set before $arrival
    set arrival [group_arrival $members]
    set step [lmap value $arrival old $before {expr {min(20.0, max(2.0, $value - $old))}}]
    incr ::delays_added
  }

  # Size the last delay buffer
  if {$last ne ""} {
    set inst [[ord::get_db_block] findInst [get_full_name $last]]
    unset_dont_touch [get_cells [get_full_name $last]]
    set best ""
    foreach cell $::trim_cells {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set cost [balance_cost [group_arrival $members] $target]
      if {$best eq "" || $cost < $best} {
        set best $cost
        set best_cell $cell
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best_cell]
    set_dont_touch [get_cells [get_full_name $last]]
    estimate_parasitics -placement
    set arrival [group_arrival $members]
  }
  puts [format "balance: %-36s %2d delay buffers, %.1f ps (%+.1f) at SS, %.1f ps (%+.1f) at FF" $name $count \
    [lindex $arrival 0] [expr {[lindex $arrival 0] - [lindex $target 0]}] \
    [lindex $arrival 1] [expr {[lindex $arrival 1] - [lindex $target 1]}]]
}

# Balance a set of groups to the latest of them
proc balance_groups {groups} {
  set target {}
  dict for {name group} $groups {
    set arrival [group_arrival [dict get $group members]]
    if {$target eq "" || [lindex $arrival 0] > [lindex $target 0]} {
      set target $arrival
    }
  }
  dict for {name group} $groups {
    delay_group $name [dict get $group pins] [dict get $group members] $target
  }
}

# Measure every branch below its pins
set ::probes $probes
set ::offsets [dict create]
dict for {branch pins} $probes {
  dict set ::offsets $branch [dict create]
}
set spread [expr {[info exists ::env(PIPE_VIEW_INSERTION_SPREAD)] ? $::env(PIPE_VIEW_INSERTION_SPREAD) : 30}]
foreach corner {slow fast} {
  if {![info exists ::env(PIPE_PORT_CLOCK_$corner)] || ![string is double -strict $::env(PIPE_PORT_CLOCK_$corner)]} {
    utl::error FLW 67 "No insertion of the partition's port registers at $corner (PIPE_PORT_CLOCK_$corner)."
  }
  set ::pipe_insertion($corner) $::env(PIPE_PORT_CLOCK_$corner)
  set view [view_insertion $corner]
  puts [format "balance: %s partition port registers %.1f ps behind the clk pin, the view's latest register %.1f ps" \
    $corner $::pipe_insertion($corner) $view]
  if {$view == 0} {
    puts "balance: $corner the partition's view has no clock tree, as a placed partition's"
  } elseif {$corner eq "slow" && ($view < $::pipe_insertion($corner) - 5 || $view > $::pipe_insertion($corner) + $spread)} {
    utl::error FLW 66 "The partition's view gives [format %.1f $view] ps of insertion at SS, not about $::pipe_insertion($corner) ps."
  }
  dict for {branch offset} [branch_offsets $probes $corner $::pipe_insertion($corner)] {
    dict set ::offsets $branch $corner $offset
  }
}

# Balance the clock gates among themselves
set gate_branches [lsearch -all -inline [dict keys $heads] gate_*]
set groups [dict create]
foreach branch $gate_branches {
  dict set groups $branch [dict create pins [dict get $heads $branch] members [list $branch]]
}
balance_groups $groups

# Balance the north zone's registers against its gates, and each row's
# stations against its partitions
balance_groups [dict create \
  north [dict create pins [dict get $heads north] members {north}] \
  gates [dict create pins [list [get_pins clk_north_gates_buffer/A]] members $gate_branches]]
for {set row 0} {$row < 4} {incr row} {
  balance_groups [dict create \
    stations_$row [dict create pins [dict get $heads stations_$row] members [list stations_$row]] \
    partitions_$row [dict create pins [dict get $heads partitions_$row] members [list partitions_$row]]]
}

# Balance the north zone and the rows to the latest
# This delay is shared by everything below each head, so that paths between
# the branches of one head lose less to the derates.
set groups [dict create north_zone [dict create pins [list [get_pins clk_north_common_buffer/A]] \
  members [concat north $gate_branches]]]
for {set row 0} {$row < 4} {incr row} {
  dict set groups row_$row [dict create pins [list [get_pins clk_row_${row}_buffer/A]] \
    members [list stations_$row partitions_$row]]
}
balance_groups $groups
puts "balance: $::delays_added delay buffers added"
