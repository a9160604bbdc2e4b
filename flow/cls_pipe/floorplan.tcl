# Floorplan of the partition

# Read the SRAM grid, by default the one beside this script
if {[info exists ::env(SRAM_GRID)]} {
  source $::env(SRAM_GRID)
} else {
  source [file join [file dirname [info script]] grid.tcl]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set height [expr {[$die dy] / double($dbu)}]
set m6 [[$block getTech] findLayer M6]

# Reserve the M6 bands for the chip's crossing buses. The blockages keep signal
# wires out, and the power grid leaves the bands free of straps.
set bands [cls_pipe_m6_bands]
foreach band $bands {
  lassign $band low high
  odb::dbObstruction_create $block $m6 [$die xMin] [expr {round($low * $dbu)}] \
    [$die xMax] [expr {round($high * $dbu)}]
  puts "floorplan: M6 band [format {%.3f %.3f} $low $high]"
}

# Order the pins by data flow from north to south: key and result buses above the
# clock, configuration and scan below it.
set north_pins {key_valid key_tag key_data rst_n res_valid res_kind res_tag res_action}
set south_pins {cfg_req_valid cfg_req_data cfg_credit cfg_rsp_valid cfg_rsp_data scan_en scan_in scan_out}

proc pins_of {block names} {
  set found {}
  foreach name $names {
    set bits {}
    foreach bterm [$block getBTerms] {
      set pin [$bterm getName]
      if {$pin eq $name} {
        lappend bits [list 0 $pin]
      } elseif {[regexp "^${name}\\\[(\\d+)\\\]\$" $pin -> bit]} {
        lappend bits [list $bit $pin]
      }
    }
    if {![llength $bits]} {
      error "floorplan: no port $name"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend found [lindex $bit 1]
    }
  }
  return $found
}

set north [pins_of $block $north_pins]
set south [pins_of $block $south_pins]
set signal_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_count
}
if {$signal_count != [llength $north] + [llength $south] + 1} {
  error "floorplan: $signal_count signal ports, [expr {[llength $north] + [llength $south] + 1}] placed by the pin order"
}

# Return the nearest track of a layer to y, in microns
proc on_track {layer y} {
  set offset [dict get {M4 0.012 M6 0.016} $layer]
  set pitch [dict get {M4 0.048 M6 0.064} $layer]
  return [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
}

proc in_band {bands y} {
  foreach band $bands {
    if {$y > [lindex $band 0] - 0.2 && $y < [lindex $band 1] + 0.2} {
      return 1
    }
  }
  return 0
}

# Spread each group evenly over its half of the edge, alternating M4 and M6, with
# M4 alone inside the bands
set margin 2.0
set middle [expr {$height / 2}]
foreach {pins top bottom} [list $north [expr {$height - $margin}] [expr {$middle + 1.0}] \
                                $south [expr {$middle - 1.0}] $margin] {
  set step [expr {($top - $bottom) / ([llength $pins] - 1)}]
  set index 0
  foreach pin $pins {
    set y [expr {$top - $index * $step}]
    set layer [expr {$index % 2 || [in_band $bands $y] ? "M4" : "M6"}]
    place_pin -pin_name $pin -layer $layer -location [list 0 [on_track $layer $y]] -force_to_die_boundary
    incr index
  }
}
place_pin -pin_name clk -layer M4 -location [list 0 [on_track M4 $middle]] -force_to_die_boundary
puts "floorplan: [llength $north] pins north of clk, [llength $south] south"

# Swap in scan flip-flops
source $::env(FLOW_SCRIPTS)/scan_swap.tcl

# Return the flip-flops that a net reaches through at most depth gates, forward
# to their D pins or backward from their outputs
proc port_registers {net direction depth} {
  if {$depth == 0 || $net eq "NULL"} {
    return {}
  }
  set found {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set flop [string match SDFH* [[$inst getMaster] getName]]
    if {$direction eq "forward" && [$term isInputSignal]} {
      if {$flop && [[$term getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {$direction eq "backward" && [$term isOutputSignal]} {
      if {$flop} {
        lappend found $inst
      }
    } else {
      continue
    }
    if {$flop} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {($direction eq "forward" && [$pin isOutputSignal]) || ($direction eq "backward" && [$pin isInputSignal])} {
        lappend found {*}[port_registers [$pin getNet] $direction [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

# Keep the port registers in the strip along the spine edge. Reset, scan and the
# clock reach every register and are left out.
set registers {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(clk|rst_n|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$} [$bterm getName]]} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend registers {*}[port_registers [$bterm getNet] forward 4]
  } else {
    lappend registers {*}[port_registers [$bterm getNet] backward 4]
  }
}
set grid [cls_pipe_grid]
set core [$block getCoreArea]
set strip_edge [expr {[$core xMin] + round(([dict get $grid strip] - $::env(MACRO_ROWS_HALO_X)) * $dbu)}]
set region [odb::dbRegion_create $block port_registers]
odb::dbBox_create $region [$core xMin] [$core yMin] $strip_edge [$core yMax]
set group [odb::dbGroup_create $region port_registers]
foreach inst [lsort -unique $registers] {
  $group addInst $inst
}
puts "floorplan: [llength [$group getInsts]] port registers kept in the strip"

# Keep each level's cells in its pair slot, next to its SRAMs. Without this the
# wide read-back and walk buses pull the east levels' logic into the middle of the
# die, far from the SRAMs that it addresses.
set slot_width [dict get $grid slot_width]
set sram_height [dict get $grid sram_height]
set margin [dict get $grid level_margin]
set prefix [expr {[info exists ::env(LEVEL_PREFIX)] ? $::env(LEVEL_PREFIX) : ""}]
foreach {slot corner} [dict get $grid corners] {
  if {![regexp {^level(\d+)$} $slot -> level]} {
    continue
  }
  lassign $corner x y
  set low [expr {max([$core yMin], [$core yMin] + round(($y - $margin) * $dbu))}]
  set high [expr {min([$core yMax], [$core yMin] + round(($y + $sram_height + $margin) * $dbu))}]
  set left [expr {[$core xMin] + round($x * $dbu)}]
  set region [odb::dbRegion_create $block $slot]
  odb::dbBox_create $region $left $low [expr {$left + round($slot_width * $dbu)}] $high
  set group [odb::dbGroup_create $region $slot]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match "${prefix}level\\\[$level\\\].*" $name] && ![[$inst getMaster] isBlock] && [$inst getGroup] eq "NULL"} {
      $group addInst $inst
    }
  }
  if {![llength [$group getInsts]]} {
    error "floorplan: no cell of level $level found"
  }
  puts "floorplan: [llength [$group getInsts]] cells of level $level kept in its slot"
}

