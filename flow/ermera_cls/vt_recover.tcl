# SLVT recovery on the routed top

# Count the cells that the SLVT share counts
proc vt_counts {} {
  set all 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr all
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $slvt $all]
}

# Return the worst setup slack at a cell's outputs, in ps
proc vt_output_slack {inst} {
  set worst ""
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [get_pins [string map {[ \\[ ] \\]} [$term getName]]] slack_max]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# Find the SLVT cells that may change Vt
# Clock tree cells keep their Vt, because the balance was built on their
# delays, and so do flip-flops, whose clock-to-output every path through
# them shares. Each candidate has an RVT twin of the same footprint and pins.
set share_limit $::env(ECO_SLVT_SHARE)
set keep [expr {$margin + 25}]
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![string match *_ASAP7_75t_SL $name] || [$master isSequential] || [$inst isDoNotTouch]} {
    continue
  }
  set clock 0
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {$clock || [regexp {^clk} [$inst getName]]} {
    continue
  }
  set twin [[ord::get_db] findMaster [regsub {_SL$} $name _R]]
  if {$twin eq "NULL"} {
    continue
  }
  set slack [vt_output_slack $inst]
  if {$slack ne "" && $slack > $keep} {
    lappend candidates [list $slack $inst $twin $master]
  }
}
lassign [vt_counts] slvt all
set target [expr {int(floor($share_limit / 100.0 * $all))}]
puts "eco: SLVT recovery, $slvt of $all cells SLVT, at most $target wanted, [llength $candidates] candidates with over $keep ps of setup slack"

# Swap the cells with the most slack first
# A swap stands only if the cell's own outputs keep the margin afterwards.
set swapped 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  if {$slvt - $swapped <= $target} {
    break
  }
  lassign $candidate slack inst twin master
  $inst swapMaster $twin
  set after [vt_output_slack $inst]
  if {$after eq "" || $after < $keep} {
    $inst swapMaster $master
    continue
  }
  incr swapped
}
lassign [vt_counts] slvt all
puts "eco: SLVT recovery, $swapped cells to RVT, $slvt of $all cells SLVT ([format %.1f [expr {100.0 * $slvt / $all}]]%)"
if {$slvt > $target} {
  utl::error FLW 73 "SLVT recovery left $slvt SLVT cells, over the $target wanted."
}
