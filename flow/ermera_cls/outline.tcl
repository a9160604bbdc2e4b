# Top outline

# Partition y positions sit on the 192 nm grid common to the M4 (48 nm) and M6
# (64 nm) tracks, so the partition's pins and reserved M6 bands stay on the top's
# tracks. x positions sit on the 576 nm grid common to M3, M5 and M7. The die
# is a whole number of sites wide and rows high, so the rows fill the core.
proc top_outline {width height spine north channel} {
  set grid_x 0.576
  set grid_y 0.192
  set site_width 0.054
  set row_height 0.27

  # Keep the outer rails inside the die, so that pdngen gives them vias
  set margin [expr {2 * $row_height}]
  set south_y [expr {ceil($margin / $grid_y - 1e-6) * $grid_y}]
  set row_pitch [expr {ceil(($height + $channel) / $grid_y - 1e-6) * $grid_y}]
  set east_x [expr {ceil(($width + $spine) / $grid_x - 1e-6) * $grid_x}]
  set die_width [expr {ceil(($east_x + $width) / $site_width - 1e-6) * $site_width}]
  set north_y [expr {$south_y + 3 * $row_pitch + $height}]
  set die_height [expr {ceil(($north_y + $north) / $row_height - 1e-6) * $row_height}]

  set rows {}
  for {set row 0} {$row < 4} {incr row} {
    lappend rows [expr {$south_y + (3 - $row) * $row_pitch}]
  }
  return [dict create \
    die [list 0 0 [format %.3f $die_width] [format %.3f $die_height]] \
    core [list 0 $margin [format %.3f $die_width] [format %.3f [expr {$die_height - $margin}]]] \
    west_x 0.0 east_x $east_x spine [list $width $east_x] \
    rows $rows north_y $north_y channel [expr {$row_pitch - $height}]]
}

# Print the die or core area for make
if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
  lassign $argv area lef spine north channel
  set file [open $lef]
  set text [read $file]
  close $file
  if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
    puts stderr "outline: no SIZE in $lef"
    exit 1
  }
  puts [dict get [top_outline $width $height $spine $north $channel] $area]
}
