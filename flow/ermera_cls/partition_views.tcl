# Partition views for the top

set out $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $out

# Read one corner and the partition
# Each corner has a session of its own, because with several corners loaded
# every view gets the slow clock-to-output.
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set name [$block getName]
puts "views: $corner view of [$block getName] from $::env(VIEW_DB)"

# Constrain it without driving cells
# write_timing_model counts an input's driving cell into every arc, and the
# top's own driver would then be counted twice.
set file [open $::env(VIEW_SDC)]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set kept {}
set dropped 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    incr dropped
  } else {
    lappend kept $line
  }
}
set sdc $out/${name}_views.sdc
set file [open $sdc w]
puts $file [join $kept "\n"]
close $file
puts "views: dropped $dropped set_driving_cell lines"
read_sdc $sdc
source $::env(VIEW_RC)

# Take the routed parasitics where they exist
if {[info exists ::env(VIEW_SPEF)]} {
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
  puts "views: parasitics from $::env(VIEW_SPEF)"
} else {
  estimate_parasitics -placement
}

# Write the timing model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${name}_$corner -cell_name $name $out/${name}_$corner.lib

# Limit the transition at the data inputs
# The port budgets take a BUFx4_ASAP7_75t_R as every input's driver, into 20 fF
# for cls_pipe and 25 fF for cls_pipe_large. Into 20 fF its slower edge is 80,
# 50 and 35 ps at SS, TT and FF, and into 25 fF a little more. The model states
# somewhat less as each input's max_transition, so that the top's repair sizes
# its drivers to match. The model's own limit, from the cells inside, is higher
# (310 ps in cls_pipe).
set limit [dict get {slow 65 typical 45 fast 31.5} $corner]
set file [open $out/${name}_$corner.lib]
set text [read $file]
close $file
set lines {}
set pin ""
set input 0
set limited 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set input 0
  } elseif {[regexp {^\s*direction : input;} $line]} {
    set input [expr {$pin ne "clk"}]
  } elseif {$input && [regexp {^(\s*)max_transition : ([0-9.eE+-]+);} $line -> indent value]} {
    if {$value > $limit} {
      set line "${indent}max_transition : $limit;"
      incr limited
    }
    set input 0
  }
  lappend lines $line
}
if {$limited < 100} {
  utl::error FLW 16 "Only $limited inputs of ${name}_$corner.lib took the $limit ps transition limit."
}
set file [open $out/${name}_$corner.lib w]
puts -nonewline $file [join $lines "\n"]
close $file
puts "views: wrote $out/${name}_$corner.lib, $limited inputs limited to $limit ps"

if {$corner ne $::env(ABSTRACT_CORNER)} {
  exit 0
}

# Find the reserved M6 bands
# The partition's floorplan marks each band by an M6 blockage across its width.
set die [$block getDieArea]
set m6 [[$block getTech] findLayer M6]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6 && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
    lappend bands [list [$box yMin] [$box yMax]]
  }
}
set bands [lsort -integer -index 0 $bands]
if {![llength $bands]} {
  utl::error FLW 11 "No M6 band blockage in [$block getName]."
}

# Write the abstract with the bands free
# Every used layer is shown as blocked over its whole extent. M6 is blocked
# over the whole outline but for the bands, so the bands are the only M6 that
# the top finds free.
set lef $out/$name.lef
write_abstract_lef -bloat_occupied_layers $lef.full
set file [open $lef.full]
set text [read $file]
close $file
file delete $lef.full
set start [string first "\n  OBS" $text]
if {$start < 0 ||
    ![regexp -start $start -indices {LAYER M6 ;\s+RECT[^;]*;} $text span]} {
  utl::error FLW 12 "The abstract of [$block getName] has no M6 blockage."
}
set dbu [$block getDbUnitsPerMicron]
set left [expr {[$die xMin] / double($dbu)}]
set right [expr {[$die xMax] / double($dbu)}]
set low [expr {[$die yMin] / double($dbu)}]
set top [expr {[$die yMax] / double($dbu)}]
set rects {}
foreach band $bands {
  lassign $band band_low band_high
  set band_low [expr {$band_low / double($dbu)}]
  set band_high [expr {$band_high / double($dbu)}]
  if {$band_low > $low} {
    lappend rects "RECT $left $low $right $band_low ;"
  }
  set low [expr {max($low, $band_high)}]
  puts "views: M6 band [format {%.3f %.3f} $band_low $band_high] left free"
}
if {$low < $top} {
  lappend rects "RECT $left $low $right $top ;"
}
set text [string replace $text {*}$span "LAYER M6 ;\n     [join $rects "\n     "]"]

# Keep the supply pins on M6 alone
# The abstract also shows the rails' ends at the outline on M1 and M2, and an M5
# strap's, as supply pins. The top joins the partition on its M6 straps only.
#
# Cut each M6 pin into pieces, one around every M5 strap of its net that it
# crosses. The partition draws its current from M6 at those crossings, and the
# top's IR analysis draws a block's current at the middle of each pin shape:
# from whole straps it drew it all at x = 109 um, 2 um from the nearest M7 via.
set m5 [[$block getTech] findLayer M5]
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  if {$net eq "NULL"} {
    utl::error FLW 15 "No supply net $supply in [$block getName]."
  }
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m5 && [$box getDY] > [$box getDX]} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set strap_x($supply) [lsort -real -unique $centres]
  if {![llength $strap_x($supply)]} {
    utl::error FLW 14 "No M5 straps of $supply in [$block getName]."
  }
}

proc pin_pieces {rect centres} {
  lassign $rect x0 y0 x1 y1
  set inside {}
  foreach x $centres {
    if {$x > $x0 && $x < $x1} {
      lappend inside $x
    }
  }
  set cuts {}
  for {set i 1} {$i < [llength $inside]} {incr i} {
    lappend cuts [format %.3f [expr {([lindex $inside $i-1] + [lindex $inside $i]) / 2}]]
  }
  set pieces {}
  set left $x0
  foreach cut [concat $cuts [list $x1]] {
    lappend pieces [list $left $y0 $cut $y1]
    set left $cut
  }
  return $pieces
}

set lines {}
set pieces 0
set supply ""
set keep 1
set kept 0
set dropped 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*PIN (VDD|VSS)\s*$} $line -> name]} {
    set supply $name
  } elseif {$supply ne "" && [regexp "^\\s*END $supply\\s*\$" $line]} {
    set supply ""
    set keep 1
  } elseif {$supply ne "" && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    set keep [expr {$layer eq "M6"}]
  } elseif {$supply ne "" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
    if {$keep} {
      incr kept
      foreach piece [pin_pieces [list $x0 $y0 $x1 $y1] $strap_x($supply)] {
        lappend lines "${indent}RECT [join $piece] ;"
        incr pieces
      }
      continue
    }
    incr dropped
  } elseif {$supply ne "" && [regexp {^\s*END\s*$} $line]} {
    set keep 1
  }
  if {$keep} {
    lappend lines $line
  }
}
set text [join $lines "\n"]
puts "views: supply pins keep $kept M6 shapes, as $pieces pieces, and drop $dropped on other layers"
if {!$kept} {
  utl::error FLW 13 "The abstract of [$block getName] has no M6 supply pins."
}
set file [open $lef w]
puts -nonewline $file $text
close $file
puts "views: wrote $lef"
