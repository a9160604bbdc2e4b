# Spare cells for metal-only ECOs

set block [ord::get_db_block]
set db [ord::get_db]

# Resolve the cells of a cluster
# SPARE_CELLS lists kind, cell and count for each cluster, and SPARE_TIE the
# tie cell and its pin. Every instance is named spare_CLUSTER_KIND_N, so that
# checks can tell spares from the logic.
set cells {}
foreach {kind cell count} $::env(SPARE_CELLS) {
  set master [$db findMaster ${cell}_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
  if {$master eq "NULL"} {
    error "spare cells: no cell ${cell}_ASAP7_75t_$::env(PRIMARY_VT_TAG)"
  }
  lappend cells $kind $master $count
}
lassign $::env(SPARE_TIE) tie_cell tie_port
set tie_cell ${tie_cell}_ASAP7_75t_$::env(PRIMARY_VT_TAG)
set tie_master [$db findMaster $tie_cell]
if {$tie_master eq "NULL"} {
  error "spare cells: no tie cell $tie_cell"
}

# Find the free-running clock
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  error "spare cells: no clk port with a net"
}
set clock_net [$clock_port getNet]
foreach term [$clock_net getITerms] {
  if {[$term isOutputSignal]} {
    error "spare cells: clk is driven by [[$term getInst] getName] before the clock tree"
  }
}

# Collect the scan flip-flops, whose scan enable nets the spare flip-flops share
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [[$inst findITerm SE] getNet]]
  }
}
if {![llength $flops]} {
  error "spare cells: no scan flip-flop to take the scan enable from"
}

set rows [lmap row [$block getRows] {
  set box [$row getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $row
}]
set context [dict create cells $cells tie_master $tie_master tie_port $tie_port clock_net $clock_net \
  flops $flops rows $rows row_height [[[lindex [$block getRows] 0] getSite] getHeight]]

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place a cell centred on x in a row, on the nearest site
proc place_in_row {inst row x} {
  set master [$inst getMaster]
  lassign [$row getOrigin] origin_x origin_y
  set site [[$row getSite] getWidth]
  set left [expr {$origin_x + round(($x - [$master getWidth] / 2 - $origin_x) / double($site)) * $site}]
  set box [$row getBBox]
  set left [expr {max([$box xMin], min($left, [$box xMax] - [$master getWidth]))}]
  $inst setOrient [$row getOrient]
  $inst setLocation $left $origin_y
  $inst setPlacementStatus PLACED
}

# Build one cluster and return its cells
# The cells stand in a column of rows centred on the point, and all their
# inputs share one tie cell. Gates and the tie cell get dont_touch, so that
# repair neither sizes nor removes them. Flip-flops are left free, because a
# dont_touch flip-flop stops the tree builder. They are clocked from the clk
# net, so that the tree builder hangs them on the branch nearest to them.
proc spare_cluster {context name x y group} {
  set block [ord::get_db_block]
  set needed 1
  foreach {kind master count} [dict get $context cells] {
    incr needed $count
  }

  # Find the rows of the column, nearest to the point first
  set places {}
  set row_height [dict get $context row_height]
  for {set step 0} {$step < 100 && [llength $places] < $needed} {incr step} {
    foreach offset [expr {$step ? [list $step -$step] : 0}] {
      set row_y [expr {$y + $offset * $row_height}]
      foreach row [dict get $context rows] {
        lassign $row x0 y0 x1 y1 found
        if {$x >= $x0 && $x < $x1 && $row_y >= $y0 && $row_y < $y1} {
          lappend places $found
          break
        }
      }
    }
  }
  if {[llength $places] < $needed} {
    error "spare cells: [llength $places] rows near cluster $name at\
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y], $needed needed"
  }

  # Tie every input low
  set tie [odb::dbInst_create $block [dict get $context tie_master] ${name}_tie_0]
  set tie_net [odb::dbNet_create $block ${name}_tie]
  [$tie findITerm [dict get $context tie_port]] connect $tie_net
  place_in_row $tie [lindex $places 0] $x
  $tie setDoNotTouch 1
  set members [list $tie]

  # Take the scan enable of the nearest scan flip-flop
  set nearest ""
  foreach flop [dict get $context flops] {
    lassign $flop fx fy enable
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $enable]
    }
  }
  set enable [lindex $nearest 1]

  foreach {kind master count} [dict get $context cells] {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${name}_${kind}_$index]
      place_in_row $inst [lindex $places [llength $members]] $x
      if {[$master isSequential]} {
        [$inst findITerm CLK] connect [dict get $context clock_net]
        [$inst findITerm SE] connect $enable
        [$inst findITerm D] connect $tie_net
      } else {
        foreach term [$inst getITerms] {
          if {[$term isInputSignal]} {
            $term connect $tie_net
          }
        }
        $inst setDoNotTouch 1
      }
      lappend members $inst
    }
  }
  if {$group ne "NULL"} {
    foreach inst $members {
      $group addInst $inst
    }
  }
  puts "spare cells: cluster $name, [expr {[llength $members] - 1}] spares and a tie cell at\
    [format {%.2f %.2f} [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]"
  return $members
}

# Find the macros and their rows, north first
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_rows [lsort -integer -decreasing -unique [lmap macro $macros {[$macro getBBox] yMin}]]
set spares {}

# Put a cluster in each SRAM channel
# A channel lies between a mirrored SRAM and the nearest unmirrored one east of
# it on the same row, where their pins face each other.
if {[info exists ::env(SPARE_SRAM_CHANNELS)] && $::env(SPARE_SRAM_CHANNELS)} {
  set channels {}
  foreach west $macros {
    if {[$west getOrient] ne "MY"} {
      continue
    }
    set west_box [$west getBBox]
    set east_x ""
    foreach east $macros {
      set east_box [$east getBBox]
      if {[$east getOrient] eq "R0" && [$east_box yMin] == [$west_box yMin] && [$east_box xMin] >= [$west_box xMax] &&
          ($east_x eq "" || [$east_box xMin] < $east_x)} {
        set east_x [$east_box xMin]
      }
    }
    if {$east_x ne ""} {
      lappend channels [list [expr {([$west_box xMax] + $east_x) / 2}] [lindex [box_centre $west_box] 1] [$west_box yMin]]
    }
  }
  if {![llength $channels]} {
    error "spare cells: no SRAM channel found"
  }
  set columns [lsort -integer -unique [lmap channel $channels {lindex $channel 0}]]
  foreach channel [lsort -integer -index 0 $channels] {
    lassign $channel x y row_y
    set name spare_channel_[lsearch $macro_rows $row_y]_[lsearch $columns $x]
    lappend spares {*}[spare_cluster $context $name $x $y NULL]
  }
}

# Put a cluster beside each SRAM row in the strip along the pin edge
if {[info exists ::env(SPARE_PIN_STRIP)] && $::env(SPARE_PIN_STRIP)} {
  set core [$block getCoreArea]
  set boxes [lmap macro $macros {$macro getBBox}]
  if {[lindex [box_centre [$clock_port getBBox]] 0] < [lindex [box_centre $core] 0]} {
    set x [expr {([$core xMin] + [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]) / 2}]
  } else {
    set x [expr {([$core xMax] + [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]) / 2}]
  }
  foreach box $boxes {
    set middle([$box yMin]) [lindex [box_centre $box] 1]
  }
  foreach row_y $macro_rows {
    set name spare_strip_[lsearch $macro_rows $row_y]
    lappend spares {*}[spare_cluster $context $name $x $middle($row_y) NULL]
  }
}

# Spread clusters along the fences
# SPARE_FENCES pairs a region name pattern with the clusters for each region.
# A fence's spares join its group, because the detailed placer keeps every
# other cell out of it. They take the hierarchy that the fence's registers
# share, because the clock trunk sorts its sinks into branches by name, and a
# spare flip-flop must be clocked from its neighbours' branch.
if {[info exists ::env(SPARE_FENCES)]} {
  foreach {pattern count} $::env(SPARE_FENCES) {
    set found 0
    foreach region [$block getRegions] {
      if {![string match $pattern [$region getName]]} {
        continue
      }
      incr found
      set group [lindex [$region getGroups] 0]
      set names {}
      foreach inst [$group getInsts] {
        if {[[$inst getMaster] isSequential]} {
          lappend names [$inst getName]
        }
      }
      set prefix [lindex $names 0]
      foreach name $names {
        while {![string equal -length [string length $prefix] $prefix $name]} {
          set prefix [string range $prefix 0 end-1]
        }
      }
      set prefix [string range $prefix 0 [string last . $prefix]]

      set box [lindex [$region getBoundaries] 0]
      for {set index 0} {$index < $count} {incr index} {
        set share [expr {($index + 0.5) / $count}]
        lassign [box_centre $box] x y
        if {[$box dx] > [$box dy]} {
          set x [expr {round([$box xMin] + $share * [$box dx])}]
        } else {
          set y [expr {round([$box yMin] + $share * [$box dy])}]
        }
        set name ${prefix}spare_[$region getName]_$index
        lappend spares {*}[spare_cluster $context $name $x $y $group]
      }
    }
    if {!$found} {
      error "spare cells: no fence matches $pattern"
    }
  }
}

# Connect their supply pins
global_connect

# Count them
set counts [dict create]
foreach inst $spares {
  dict incr counts [[$inst getMaster] getName]
}
if {![dict size $counts]} {
  error "spare cells: no cluster placed; set SPARE_SRAM_CHANNELS, SPARE_PIN_STRIP or SPARE_FENCES"
}
dict for {master count} $counts {
  puts "spare cells: $count $master"
}
puts "spare cells: [llength $spares] cells, of which [dict get $counts $tie_cell] tie cells"
