# SRAM grid and M6 bands of cls_pipe_large

# The walk's pair slots, as row and column: row 0 is the north row and column 0
# lies next to the tables beside the spine strip.
set ::cls_pipe_large_slots {
  level0 {0 0} level1 {0 1} level2 {0 2} level3 {0 3} level4 {0 4}
  level5 {1 4} level6 {1 3} level7 {1 2} level8 {1 1} level9 {1 0}
}

# Return the grid in microns from the core's lower left corner: SRAM sizes, strip
# and channel widths, the lower left corner of the west SRAM of every slot and of
# each action table, and how far a level's cells may stand above and below its
# SRAMs. The level groups reach only over the keep-out, clear of the middle
# channel, which holds the sequencer and the read-back.
proc cls_pipe_grid {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set width [expr {[$core dx] / double($dbu)}]
  set height [expr {[$core dy] / double($dbu)}]
  set level_sram [[ord::get_db] findMaster fakeram_256x128]
  set table_sram [[ord::get_db] findMaster fakeram_256x64]
  set sram_width [expr {[$level_sram getWidth] / double($dbu)}]
  set sram_height [expr {[$level_sram getHeight] / double($dbu)}]
  set table_width [expr {[$table_sram getWidth] / double($dbu)}]
  set table_height [expr {[$table_sram getHeight] / double($dbu)}]

  # Size the five channels and the strip so that their rows are at least 14 um
  # long between the keep-outs, and share what is left evenly. The tables stand
  # in a column of their own between the strip and the first slot.
  set halo $::env(MACRO_ROWS_HALO_X)
  set channel_least [expr {14.0 + 2 * $halo}]
  set strip_least [expr {14.0 + $halo}]
  set spare [expr {$width - 10 * $sram_width - $table_width - 5 * $channel_least - $strip_least}]
  if {$spare < 0} {
    error "cls_pipe_large grid: the core is [expr {-$spare}] um too narrow for five SRAM pairs"
  }
  set channel [expr {$channel_least + $spare / 6}]
  set strip [expr {$strip_least + $spare / 6}]
  set slot_width [expr {2 * $sram_width + $channel}]

  # Put the two rows flush with the core, and the tables one above the other
  # about the middle. An SRAM's pins are on M4 tracks when its y is a multiple
  # of the M4 pitch.
  set pitch 0.048
  set north [expr {floor(($height - $sram_height) / $pitch) * $pitch}]
  set rows [list $north 0.0]
  if {$north - $sram_height < 2 * $::env(MACRO_ROWS_HALO_Y) + 1} {
    error "cls_pipe_large grid: the core is too low for two SRAM rows"
  }
  # Leave ten M4 tracks between the tables. Abutted, the wire of the range
  # table's lowest pin came within the M4 spacing of the exact table's top edge.
  set table_gap [expr {10 * $pitch}]
  set table_low [expr {round(($height / 2 - $table_height - $table_gap / 2) / $pitch) * $pitch}]

  set corners {}
  foreach {name slot} $::cls_pipe_large_slots {
    lassign $slot row column
    set x [expr {$width - (5 - $column) * $slot_width}]
    dict set corners $name [list $x [lindex $rows $row]]
  }
  dict set corners range_table [list $strip [expr {$table_low + $table_height + $table_gap}]]
  dict set corners exact_table [list $strip $table_low]
  return [dict create width $width height $height sram_width $sram_width \
    sram_height $sram_height table_width $table_width table_height $table_height \
    channel $channel strip $strip slot_width $slot_width rows $rows corners $corners \
    level_margin $::env(MACRO_ROWS_HALO_Y)]
}

# Return the reserved M6 bands as {low high} pairs in microns. Two bands lie over
# each SRAM row, at a quarter and three quarters of the part of the row that the
# tables beside it leave clear, and together they hold a third of the M6 tracks.
# The M6 straps between the bands keep the M5 straps under each band short, and
# the tables, whose current is twice as dense as a level SRAM's, lie under none.
proc cls_pipe_m6_bands {} {
  set grid [cls_pipe_grid]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[$block getTech] findLayer M6]
  set track_grid [$block findTrackGrid $layer]
  set tracks [lmap y [$track_grid getGridY] { expr {$y / double($dbu)} }]
  set count [expr {int(ceil([llength $tracks] / 12.0))}]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]

  set tables_low [lindex [dict get $grid corners exact_table] 1]
  set tables_high [expr {[lindex [dict get $grid corners range_table] 1] + [dict get $grid table_height]}]
  set bands {}
  foreach row [dict get $grid rows] {
    set low $row
    set high [expr {$row + [dict get $grid sram_height]}]
    if {$tables_high > $low && $tables_high < $high} {
      set low $tables_high
    }
    if {$tables_low > $low && $tables_low < $high} {
      set high $tables_low
    }
    foreach share {0.25 0.75} {
      set centre [expr {$low + $share * ($high - $low)}]
      set first [expr {int(round(($centre - [lindex $tracks 0]) / $pitch)) - $count / 2}]
      set band_low [expr {[lindex $tracks $first] - $pitch / 2}]
      set band_high [expr {[lindex $tracks [expr {$first + $count - 1}]] + $pitch / 2}]
      lappend bands [list $band_low $band_high]
    }
  }
  return [lsort -real -index 0 $bands]
}
