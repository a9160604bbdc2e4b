# Bump sources for the IR check

read_db $::env(RESULTS_DIR)/2_floorplan.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set m9 [[$block getTech] findLayer M9]

# Set out the bump array
# VDD bumps stand on a 50 um grid from (25, 25) and VSS bumps on the same grid
# moved by 25 um in x and y, so each rail's bumps are 50 um apart. Every 16 um
# pad lies wholly inside the die.
set pitch 50.0
set pad 16.0
set origins [dict create VDD {25.0 25.0} VSS {50.0 50.0}]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Collect each rail's M9 straps
set straps [dict create]
dict for {net_name origin} $origins {
  dict set straps $net_name {}
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 22 "No supply net $net_name in the power grid."
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        dict lappend straps $net_name [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
          {ord::dbu_to_microns $value}]
      }
    }
  }
}

# Take points on the straps under each pad
# Every M9 strap of the bump's rail that lies wholly under the pad gives a point
# each 4 um along its centre line, 2 um in from the pad's edges.
set step 4.0
set points [dict create VDD {} VSS {}]
set bumps 0
dict for {net_name origin} $origins {
  lassign $origin x0 y0
  for {set x $x0} {$x + $pad / 2 <= $die_width} {set x [expr {$x + $pitch}]} {
    for {set y $y0} {$y + $pad / 2 <= $die_height} {set y [expr {$y + $pitch}]} {
      set found 0
      foreach strap [dict get $straps $net_name] {
        lassign $strap left bottom right top
        set centre [expr {($left + $right) / 2}]
        if {abs($centre - $x) + ($right - $left) / 2 > $pad / 2} {
          continue
        }
        for {set along [expr {$y - $pad / 2 + $step / 2}]} {$along < $y + $pad / 2} {set along [expr {$along + $step}]} {
          if {$along >= $bottom && $along <= $top} {
            dict lappend points $net_name [format {["M9", %.3f, %.3f]} $centre $along]
            incr found
          }
        }
      }
      if {$found == 0} {
        utl::error FLW 21 "No $net_name strap on M9 under the bump at $x $y."
      }
      incr bumps
    }
  }
}

# Write the sources
set file [open $::env(SOURCES) w]
puts $file "# Supply sources: points on the M9 straps under each bump pad, written by"
puts $file "# flow/ermera_cls/power_sources.tcl from the top's power grid."
puts $file {[power]}
dict for {net_name list} $points {
  puts $file "sources.$net_name = \["
  puts $file "  [join $list ",\n  "]"
  puts $file "\]"
}
close $file
dict for {net_name list} $points {
  puts "sources: $net_name [llength $list] points"
}
puts "sources: $bumps bumps, written to $::env(SOURCES)"
