# Clock trunk of ermera_cls

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [$block findNet clk]
if {$clock_net eq "NULL"} {
  utl::error FLW 51 "The top has no clk net."
}

# Find the partitions, their rows and the spine
set partitions [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_pipe([0-7])$} [$inst getName] -> index]} {
    dict set partitions $index $inst
  }
}
if {[dict size $partitions] != 8} {
  utl::error FLW 52 "Expected 8 partitions, found [dict size $partitions]."
}
set spine_west [[[dict get $partitions 0] getBBox] xMax]
set spine_east [[[dict get $partitions 1] getBBox] xMin]
set spine_x [expr {($spine_west + $spine_east) / 2}]
set row_ys {}
for {set row 0} {$row < 4} {incr row} {
  set west [[dict get $partitions [expr {2 * $row}]] findITerm clk]
  set east [[dict get $partitions [expr {2 * $row + 1}]] findITerm clk]
  set west_y [expr {([[$west getBBox] yMin] + [[$west getBBox] yMax]) / 2}]
  set east_y [expr {([[$east getBBox] yMin] + [[$east getBBox] yMax]) / 2}]
  if {$west_y != $east_y} {
    utl::error FLW 53 "Row $row has its clk pins at different heights."
  }
  lappend row_ys $west_y
}
set clock_port [$block findBTerm clk]
set port_y [[$clock_port getBBox] yMin]
puts "trunk: spine centre x [ord::dbu_to_microns $spine_x], clk pins at y\
  [lmap y $row_ys {ord::dbu_to_microns $y}], clk port at y [ord::dbu_to_microns $port_y]"

# Sort the clock sinks into the north zone, the stations of each row and the partitions
set north_sinks {}
set station_sinks [dict create 0 {} 1 {} 2 {} 3 {}]
set partition_pins [dict create]
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} {
    utl::error FLW 54 "The clk net is driven by [[$iterm getInst] getName] before the trunk is built."
  }
  set inst [$iterm getInst]
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] isBlock]} {
    regexp {^u_pipe([0-7])$} $name -> index
    dict set partition_pins $index $iterm
  } elseif {[regexp {^g_row\[(\d)\]\.u_station\.} $name -> row]} {
    dict lappend station_sinks $row $iterm
  } else {
    lappend north_sinks $iterm
  }
}
puts "trunk: [llength $north_sinks] north-zone sinks, stations\
  [lmap row {0 1 2 3} {llength [dict get $station_sinks $row]}], [dict size $partition_pins] partition clk pins"
if {[dict size $partition_pins] != 8 || ![llength $north_sinks]} {
  utl::error FLW 55 "The clk net does not reach all eight partitions and the north zone."
}
dict for {row sinks} $station_sinks {
  if {![llength $sinks]} {
    utl::error FLW 56 "No station register of row $row is on the clk net."
  }
}

# Place a buffer of the trunk on a legal site, fixed
# Rows are looked up by height, and the site nearest x is taken. The
# legalizer moves other cells out of the way.
proc trunk_buffer {name cell x y input output} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 57 "No cell $cell."
  }
  set found ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      set found $row
      break
    }
  }
  if {$found eq ""} {
    utl::error FLW 58 "No row at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] for $name."
  }
  set origin [$found getOrigin]
  set site [[$found getSite] getWidth]
  set left [expr {[lindex $origin 0] + round(($x - [$master getWidth] / 2 - [lindex $origin 0]) / double($site)) * $site}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [$found getOrient]
  $inst setLocation $left [lindex $origin 1]
  $inst setPlacementStatus FIRM
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "POWER" || [$mterm getSigType] eq "GROUND"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } else {
      $iterm connect $output
    }
  }
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Move sinks onto a net of the trunk
proc move_sinks {sinks net} {
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
}

# Set the row pitch of the buffers beside each tap
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set trunk_cell BUFx16f_ASAP7_75t_SL
set tap_cell BUFx16f_ASAP7_75t_SL
set stub_cell BUFx12_ASAP7_75t_SL
set branch_cell BUFx8_ASAP7_75t_SL
set created {}

# Build the root under the clk port
set root_y [expr {$port_y - 4 * $row_height}]
set root_net [clock_net clk_root]
lappend created [trunk_buffer clk_root_buffer $trunk_cell $spine_x $root_y $clock_net $root_net]

# Build the north-zone branches beside the root
# The registers and the clock gates have branches of their own, because the
# tree builder does not balance a gated tree against the rest. The balancing
# step later adds delay ahead of the registers' branch buffer and ahead of
# each gate.
set north_registers {}
set north_gates {}
foreach iterm $north_sinks {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend north_gates $iterm
  } else {
    lappend north_registers $iterm
  }
}
set common_net [clock_net clk_north_common]
lappend created [trunk_buffer clk_north_common_buffer $branch_cell $spine_x [expr {$root_y - 2 * $row_height}] $root_net $common_net]
set north_net [clock_net clk_north]
move_sinks $north_registers $north_net
lappend created [trunk_buffer clk_north_buffer $branch_cell $spine_x [expr {$root_y - 3 * $row_height}] $common_net $north_net]
set gates_net [clock_net clk_north_gates]
move_sinks $north_gates $gates_net
lappend created [trunk_buffer clk_north_gates_buffer $branch_cell $spine_x [expr {$root_y - 4 * $row_height}] $common_net $gates_net]

# Build the trunk down the middle of the spine
# A trunk buffer stands at each row's clk pin height. The trunk's wires run on
# M7 at twice the width and spacing, where a 150 um span costs about a third
# of the delay that it takes on M5 at the least width.
create_ndr -name clk_trunk -width *2 -spacing *2
set trunk_nets [list clk_root]
set feed $root_net
set leaf_nets [list clk_north clk_north_gates]
for {set row 0} {$row < 4} {incr row} {
  set y [lindex $row_ys $row]
  set trunk_net [clock_net clk_trunk_$row]
  lappend trunk_nets clk_trunk_$row
  lappend created [trunk_buffer clk_trunk_${row}_buffer $trunk_cell $spine_x [expr {$y + 2 * $row_height}] $feed $trunk_net]

  # Tap the row
  set tap_net [clock_net clk_tap_$row]
  lappend created [trunk_buffer clk_tap_${row}_buffer $tap_cell $spine_x [expr {$y + $row_height}] $trunk_net $tap_net]

  # Feed the row's stubs and stations from one head
  # The balancing step adds the delay that both need ahead of this head, so
  # that they share it, and the rest ahead of the stations or the stubs.
  set row_net [clock_net clk_row_$row]
  lappend created [trunk_buffer clk_row_${row}_buffer $tap_cell $spine_x [expr {$y + 3 * $row_height}] $tap_net $row_net]

  # Drive each partition's clk pin over a stub of equal length
  # Both stub buffers stand on one row, mirrored about the spine's centre.
  set stub_offset [expr {round(0.6 * $dbu)}]
  foreach side {west east} index [list [expr {2 * $row}] [expr {2 * $row + 1}]] sign {-1 1} {
    set stub_net [clock_net clk_stub_$index]
    move_sinks [list [dict get $partition_pins $index]] $stub_net
    set stub_x [expr {$spine_x + $sign * $stub_offset}]
    lappend created [trunk_buffer clk_stub_${index}_buffer $stub_cell $stub_x $y $row_net $stub_net]
  }

  # Branch to the row's stations
  set station_net [clock_net clk_stations_$row]
  move_sinks [dict get $station_sinks $row] $station_net
  lappend created [trunk_buffer clk_stations_${row}_buffer $branch_cell $spine_x [expr {$y - $row_height}] $row_net $station_net]
  lappend leaf_nets clk_stations_$row

  set feed $trunk_net
}
foreach name $trunk_nets {
  assign_ndr -ndr clk_trunk -net $name
}

# Hold the trunk's wires to M7
# Holding one net to a layer takes a command of the layout tool's own, so its
# make include names a hook for it here.
if {[info exists ::env(TRUNK_LAYER_HOOK)]} {
  source $::env(TRUNK_LAYER_HOOK)
}

# Report the stub lengths
dict for {index iterm} $partition_pins {
  set driver [$block findInst clk_stub_${index}_buffer]
  set pin [$iterm getBBox]
  set length [expr {abs([[$driver getBBox] xMin] + [[$driver getBBox] xMax] - [$pin xMin] - [$pin xMax]) / 2}]
  puts "trunk: stub to u_pipe$index/clk [format %.2f [ord::dbu_to_microns $length]] um"
}

# List the gated clocks below the north-zone branch
# Nets behind clock gates get a tree only if they are named.
foreach iterm $north_gates {
  set inst [$iterm getInst]
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      lappend leaf_nets [[$output getNet] getName]
    }
  }
}

# Keep the trunk as built
foreach inst $created {
  set_dont_touch [get_cells [$inst getName]]
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$leaf_nets}"
puts "trunk: [llength $created] buffers placed, trees to build under [llength $leaf_nets] nets: $leaf_nets"
