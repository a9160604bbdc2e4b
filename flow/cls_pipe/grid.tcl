# SRAM grid and M6 bands of cls_pipe

# The walk's slots, as row and column of the pair grid: row 0 is the north row and
# column 0 lies next to the strip on the spine edge. Slot 1 2 stays empty for the
# sequencer.
set ::cls_pipe_slots {
  level0 {0 0} level1 {0 1} level2 {0 2} level3 {0 3}
  level4 {1 3} level5 {2 3}
  level6 {2 2} level7 {2 1} level8 {2 0}
  level9 {1 1} tables {1 0}
}

# Return the grid in microns from the core's lower left corner: SRAM size, strip and
# channel widths, the lower left corner of the west SRAM of every slot, and how far
# a level's cells may stand above and below its SRAMs.
proc cls_pipe_grid {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set width [expr {[$core dx] / double($dbu)}]
  set height [expr {[$core dy] / double($dbu)}]
  set sram [[ord::get_db] findMaster fakeram_256x64]
  set sram_width [expr {[$sram getWidth] / double($dbu)}]
  set sram_height [expr {[$sram getHeight] / double($dbu)}]

  # Size the channels and the strip so that their rows are at least 14 um long
  # between the keep-outs, and share what is left evenly.
  set halo $::env(MACRO_ROWS_HALO_X)
  set channel_least [expr {14.0 + 2 * $halo}]
  set strip_least [expr {14.0 + $halo}]
  set spare [expr {$width - 8 * $sram_width - 4 * $channel_least - $strip_least}]
  if {$spare < 0} {
    error "cls_pipe grid: the core is [expr {-$spare}] um too narrow for four SRAM pairs"
  }
  set channel [expr {$channel_least + $spare / 5}]
  set strip [expr {$strip_least + $spare / 5}]
  set slot_width [expr {2 * $sram_width + $channel}]

  # Put the north and south rows flush with the core and centre the middle row. An
  # SRAM's pins are on M4 tracks when its y is a multiple of the M4 pitch.
  set pitch 0.048
  set north [expr {floor(($height - $sram_height) / $pitch) * $pitch}]
  set middle [expr {round(($height - $sram_height) / 2 / $pitch) * $pitch}]
  set rows [list $north $middle 0.0]
  set gap [expr {$middle - $sram_height}]
  if {$gap < 2 * $::env(MACRO_ROWS_HALO_Y) + 1} {
    error "cls_pipe grid: the core is too low for three SRAM rows"
  }

  set corners {}
  foreach {name slot} $::cls_pipe_slots {
    lassign $slot row column
    set x [expr {$width - (4 - $column) * $slot_width}]
    dict set corners $name [list $x [lindex $rows $row]]
  }
  return [dict create width $width height $height sram_width $sram_width \
    sram_height $sram_height channel $channel strip $strip slot_width $slot_width \
    rows $rows corners $corners level_margin [expr {$gap / 2}]]
}

# Return the reserved M6 bands as {low high} pairs in microns. One band lies over
# the middle of each SRAM row, and together they hold a third of the M6 tracks
# plus one track in each band.
proc cls_pipe_m6_bands {} {
  set grid [cls_pipe_grid]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[$block getTech] findLayer M6]
  set track_grid [$block findTrackGrid $layer]
  set tracks [lmap y [$track_grid getGridY] { expr {$y / double($dbu)} }]
  set count [expr {int(ceil([llength $tracks] / 9.0)) + 1}]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]

  set bands {}
  foreach row [dict get $grid rows] {
    set centre [expr {$row + [dict get $grid sram_height] / 2}]
    set first [expr {int(round(($centre - [lindex $tracks 0]) / $pitch)) - $count / 2}]
    set low [expr {[lindex $tracks $first] - $pitch / 2}]
    set high [expr {[lindex $tracks [expr {$first + $count - 1}]] + $pitch / 2}]
    lappend bands [list $low $high]
  }
  return [lsort -real -index 0 $bands]
}
