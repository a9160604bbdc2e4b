# Supply vias beside the SRAMs' signal pins
#
# An SRAM's M4 supply rails end 48 nm inside its pin edge, and every 2.304 um a
# signal pin lies on the same M4 track as a rail. Where an M5 strap crosses the
# rail within a few tens of nanometres of the pin edge, the grid drops a VIA45
# whose M4 pad ends 30 to 33 nm from the pin's wire, under the deck's 40 nm
# end-to-end spacing of M4 (M4.S.2). The router's rules accept the gap. Such a
# via is taken out: its rail keeps the vias of the other straps that cross it.

# Return the M4 boxes of the SRAMs' signal pins, placed
proc cls_pipe_sram_pin_boxes {block m4} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set transform [$inst getTransform]
    foreach term [$inst getITerms] {
      set mterm [$term getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] ne $m4} {
            continue
          }
          set rect [$shape getBox]
          $transform apply $rect
          lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
  }
  return $boxes
}

# Return the supply vias whose M4 pad comes closer than the spacing to a pin box
# in the same track
proc cls_pipe_close_vias {block m4 pins spacing} {
  set close {}
  foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        foreach pad [$box getViaBoxes] {
          if {[$pad getTechLayer] ne $m4} {
            continue
          }
          foreach pin $pins {
            lassign $pin x0 y0 x1 y1
            if {$y0 >= [$pad yMax] || $y1 <= [$pad yMin]} {
              continue
            }
            set gap [expr {max($x0 - [$pad xMax], [$pad xMin] - $x1)}]
            if {$gap < $spacing} {
              lappend close $box
              break
            }
          }
        }
      }
    }
  }
  return [lsort -unique $close]
}

proc cls_pipe_eco_vias {} {
  set block [ord::get_db_block]
  set m4 [[ord::get_db_tech] findLayer M4]
  set dbu [$block getDbUnitsPerMicron]
  # The deck's 40 nm, with 10 nm to spare for the wire's end extension
  set spacing [expr {round(0.050 * $dbu)}]
  set pins [cls_pipe_sram_pin_boxes $block $m4]
  if {![llength $pins]} {
    utl::error FLW 31 "No SRAM signal pins on M4 in [$block getName]."
  }
  set close [cls_pipe_close_vias $block $m4 $pins $spacing]
  foreach box $close {
    puts [format "eco: supply via at (%.3f, %.3f) um taken out" \
      [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    odb::dbSBox_destroy $box
  }
  set left [llength [cls_pipe_close_vias $block $m4 $pins $spacing]]
  puts "eco: [llength $close] supply vias within 50 nm of an SRAM signal pin taken out, $left left"
  if {$left} {
    utl::error FLW 32 "$left supply vias are still within 50 nm of an SRAM signal pin."
  }
}
