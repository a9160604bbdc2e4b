# Top floorplan

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the partitions
set partitions [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set partitions [$inst getName] $inst
  }
}
if {[dict size $partitions] != 8} {
  utl::error FLW 1 "Expected 8 partitions, found [dict size $partitions]."
}
set master [[dict get $partitions u_pipe0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# Derive the outline from the partition
set outline [top_outline $width $height $::env(TOP_SPINE_WIDTH) \
  $::env(TOP_NORTH_DEPTH) $::env(TOP_CHANNEL_WIDTH)]
lassign [dict get $outline die] - - die_width die_height
set die [$block getDieArea]
if {abs([$die xMax] - round($die_width * $dbu)) > 1 ||
    abs([$die yMax] - round($die_height * $dbu)) > 1} {
  utl::error FLW 2 "Die [ord::dbu_to_microns [$die xMax]] x\
    [ord::dbu_to_microns [$die yMax]] does not match the outline $die_width x $die_height."
}
set rows [dict get $outline rows]
set east_x [dict get $outline east_x]
set north_y [dict get $outline north_y]
set channel [dict get $outline channel]
puts "floorplan: partition $width x $height, die $die_width x $die_height"
puts "floorplan: spine [format %.3f [expr {$east_x - $width}]] um, channels\
  [format %.3f $channel] um, north zone [format %.3f [expr {$die_height - $north_y}]] um"

# Place the partitions
# Even instances stand west of the spine in MY, odd ones east in R0, two to a row
# from the north edge down, so every copy has its pins on the spine.
dict for {name inst} $partitions {
  regexp {u_pipe([0-7])} $name -> index
  set y [lindex $rows [expr {$index / 2}]]
  if {$index % 2 == 0} {
    place_macro -macro_name $name -location [list 0 $y] -orientation MY -exact
  } else {
    place_macro -macro_name $name -location [list $east_x $y] -orientation R0 -exact
  }
  $inst setPlacementStatus FIRM
  puts "floorplan: $name at [ord::dbu_to_microns [[$inst getBBox] xMin]]\
    [ord::dbu_to_microns [[$inst getBBox] yMin]] [$inst getOrient]"
}

# Keep the channels between stacked partitions free of rows
# The rows' keep-out above and below each partition must cover half a channel,
# so that tapcell cuts away every row, and every tap, in it. Placement
# blockages are not used: OpenROAD's global placer subtracts each of them from
# the free area of every fence, which left the station fences with none.
if {2 * $::env(MACRO_ROWS_HALO_Y) < $channel} {
  utl::error FLW 6 "MACRO_ROWS_HALO_Y $::env(MACRO_ROWS_HALO_Y) leaves rows in the\
    [format %.3f $channel] um channels."
}

# Find the reserved M6 bands
# A band is a stretch of M6 tracks that the abstract leaves free of pins and
# obstructions across the partition's whole width.
set m6 [[ord::get_db_tech] findLayer M6]
set used {}
foreach box [$master getObstructions] {
  if {[$box getTechLayer] eq $m6} {
    lappend used [list [$box yMin] [$box yMax]]
  }
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $m6} {
        lappend used [list [$box yMin] [$box yMax]]
      }
    }
  }
}
set bands {}
set free_from 0
foreach span [lsort -integer -index 0 $used] {
  lassign $span low high
  if {$low > $free_from} {
    lappend bands [list $free_from $low]
  }
  set free_from [expr {max($free_from, $high)}]
}
if {$free_from < [$master getHeight]} {
  lappend bands [list $free_from [$master getHeight]]
}

# Count the M6 tracks of the top's grid that fall in the bands of one partition
set m6_grid [$block findTrackGrid $m6]
set track_ys [$m6_grid getGridY]
set row_y [expr {round([lindex $rows 0] * $dbu)}]
set half_width [expr {[$m6 getWidth] / 2}]
set tracks 0
set band_tracks 0
foreach track $track_ys {
  set y [expr {$track - $row_y}]
  if {$y < $half_width || $y > [$master getHeight] - $half_width} {
    continue
  }
  incr tracks
  foreach band $bands {
    lassign $band low high
    if {$y - $half_width >= $low && $y + $half_width <= $high} {
      incr band_tracks
      break
    }
  }
}
puts "floorplan: [llength $bands] M6 bands hold $band_tracks of the $tracks M6 tracks over a partition"
if {3 * $band_tracks < $tracks} {
  utl::error FLW 3 "The partition abstract leaves $band_tracks of $tracks M6 tracks free,\
    less than the third reserved for crossing buses."
}

# Keep the top's metal off the bands, edge to edge
foreach y $rows {
  set row_y [expr {round($y * $dbu)}]
  foreach band $bands {
    lassign $band low high
    odb::dbObstruction_create $block $m6 0 [expr {$row_y + $low}] \
      [$die xMax] [expr {$row_y + $high}]
  }
}

# Swap in scan flip-flops
# The swap rebuilds every flip-flop, so it comes before the fences take them in.
source $::env(FLOW_SCRIPTS)/scan_swap.tcl

# Fence the top's registers where the data flow puts them
# The placer keeps every other cell out of a fence, so the fences hold only
# registers and clock gates, and leave room beside them for logic, port
# buffers and repeaters.
proc fence {name box} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  return [odb::dbGroup_create $region $name]
}

# Return the partitions that an instance reaches through at most three
# logic cells, leaving out the clock and other widely shared nets
proc partitions_reached {inst} {
  set reached {}
  set seen [dict create [$inst getName] 1]
  set front [list $inst]
  for {set depth 0} {$depth < 3 && [llength $front]} {incr depth} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          set name [$neighbour getName]
          if {[dict exists $seen $name]} {
            continue
          }
          dict set seen $name 1
          set master [$neighbour getMaster]
          if {[$master isBlock]} {
            lappend reached $name
          } elseif {![$master isSequential]} {
            lappend next $neighbour
          }
        }
      }
    }
    set front $next
  }
  return $reached
}

# Fence the north zone's registers in a band across it
# A strip below the pins keeps the port buffers beside their ports, and a
# strip above the partitions holds the north zone's logic and the first
# repeaters of the spine buses.
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
set north_group [fence north_zone [list 0 [expr {$north_y + $::env(MACRO_ROWS_HALO_Y) + $::env(TOP_NORTH_LOGIC_STRIP)}] \
  $die_width [expr {$core_top - $::env(TOP_NORTH_PIN_STRIP)}]]]

# Fence each row's stations in strips along both partition edges
# A station register joins the strip of the partition that it feeds or reads.
# Registers shared by both partitions of the row join the west strip. The
# middle of the spine stays free for the repeaters of the long buses and the
# clock trunk.
set halo_x $::env(MACRO_ROWS_HALO_X)
set strip $::env(TOP_STATION_STRIP)
set station_groups [dict create]
for {set row 0} {$row < 4} {incr row} {
  set y0 [lindex $rows $row]
  set y1 [expr {$y0 + $height}]
  set west_x [expr {$width + $halo_x}]
  set east_x1 [expr {$east_x - $halo_x}]
  dict set station_groups u_pipe[expr {2 * $row}] \
    [fence row${row}_west [list $west_x $y0 [expr {$west_x + $strip}] $y1]]
  dict set station_groups u_pipe[expr {2 * $row + 1}] \
    [fence row${row}_east [list [expr {$east_x1 - $strip}] $y0 $east_x1 $y1]]
}

# Sort the registers into their fences
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^g_row\\\[(\d)\\\]\.u_station\.} $name -> row]} {
    set east u_pipe[expr {2 * $row + 1}]
    if {[partitions_reached $inst] eq $east} {
      [dict get $station_groups $east] addInst $inst
    } else {
      [dict get $station_groups u_pipe[expr {2 * $row}]] addInst $inst
    }
  } elseif {[regexp {^(g_port\\\[|u_decoder\.|u_reset_sync\.|north_reset_n)} $name]} {
    $north_group addInst $inst
  }
}
# Keep the read-response merge in the north zone
# Synthesis merges the four rows' responses in one gate a bit, ahead of the
# decoder's reply register. Left free, the placer put those gates at the rows'
# centroid halfway down the spine, so row 0's response ran south and back.
set merge_cells 0
set front {}
foreach inst [$block getInsts] {
  if {[string match {u_decoder.reply_data*} [$inst getName]]} {
    lappend front $inst
  }
}
for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
  set next {}
  foreach inst $front {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach driver [$net getITerms] {
        set cell [$driver getInst]
        set master [$cell getMaster]
        if {![$driver isOutputSignal] || [$master isBlock] || [$master isSequential] || [$cell getGroup] ne "NULL"} {
          continue
        }
        $north_group addInst $cell
        incr merge_cells
        lappend next $cell
      }
    }
  }
  set front $next
}
puts "floorplan: $merge_cells cells of the read-response merge fenced in north_zone"
if {$merge_cells < 64} {
  utl::error FLW 7 "Found $merge_cells cells in front of the decoder's reply register, fewer than its 64 bits."
}

foreach group [concat $north_group [dict values $station_groups]] {
  set count [llength [$group getInsts]]
  puts "floorplan: $count registers fenced in [$group getName]"
  if {$count == 0} {
    utl::error FLW 5 "No register found for fence [$group getName]."
  }
}
