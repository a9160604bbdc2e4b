# Pins of cls_pipe clear of the M6 straps

# Move every M6 pin that lies on or beside an M6 strap to the nearest free M6
# track. The floorplan spreads the pins evenly and checks only the reserved
# bands, and a pin under a strap has no access for the router (DRT-0073).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the M6 straps and bands, in microns
set blocked {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
        continue
      }
      lappend blocked [list [expr {[$box yMin] / double($dbu) - 0.072}] [expr {[$box yMax] / double($dbu) + 0.072}]]
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend blocked [list [expr {[$box yMin] / double($dbu) - 0.032}] [expr {[$box yMax] / double($dbu) + 0.032}]]
  }
}

# Collect the M6 signal pins
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        dict set pins [$bterm getName] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
    }
  }
}

proc pin_is_free {y blocked pins name} {
  foreach range $blocked {
    if {$y + 0.016 > [lindex $range 0] && $y - 0.016 < [lindex $range 1]} {
      return 0
    }
  }
  dict for {other at} $pins {
    if {$other ne $name && abs($at - $y) < 0.127} {
      return 0
    }
  }
  return 1
}

# Move the blocked ones, searching the M6 tracks outward
set moved 0
dict for {name y} $pins {
  if {[pin_is_free $y $blocked $pins $name]} {
    continue
  }
  set track [expr {round(($y - 0.016) / 0.064)}]
  set found ""
  for {set step 1} {$step < 100 && $found eq ""} {incr step} {
    foreach candidate [list [expr {$track + $step}] [expr {$track - $step}]] {
      set at [expr {0.016 + $candidate * 0.064}]
      if {[pin_is_free $at $blocked $pins $name]} {
        set found $at
        break
      }
    }
  }
  if {$found eq ""} {
    error "pins: no free M6 track near $name at $y"
  }
  place_pin -pin_name $name -layer M6 -location [list 0 $found] -force_to_die_boundary
  dict set pins $name $found
  puts [format "pins: moved %s from %.3f to %.3f um, clear of the M6 straps" $name $y $found]
  incr moved
}
puts "pins: moved $moved of [dict size $pins] M6 pins"
