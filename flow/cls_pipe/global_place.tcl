# After global placement of the partition

# Release the regions of the port registers and the levels. They only guide
# global placement: the detailed placer takes a region as a fence and would keep
# the buffers that placement adds out of it.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  puts "global place: released region [$region getName]"
  odb::dbRegion_destroy $region
}

# Put each SRAM's clock gate beside the SRAM's clock pin, sized to drive it
# The gate stands in for a leaf buffer of the tree and drives the SRAM's 25 fF
# clock pin over a few microns. The RTL's ICGx1 would give that pin a slew of
# over 300 ps at SS, and the DC gate about 35 ps, as a leaf buffer does. The
# gate stays 3 um inside the core's north and south edges, as the tree's
# buffers beside SRAMs do.
set gate_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_GATE)]
if {$gate_master eq "NULL"} {
  error "global place: no cell $::env(SRAM_CLOCK_GATE)"
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set srams [expr {[info exists ::env(SRAM_MASTERS)] ? $::env(SRAM_MASTERS) : "fakeram_256x64"}]
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $srams} {
    continue
  }
  set pin [$inst findITerm clk]
  set gate NULL
  foreach term [[$pin getNet] getITerms] {
    if {[$term isOutputSignal]} {
      set gate [$term getInst]
    }
  }
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "global place: the clock pin of [$inst getName] is not driven by a clock gate"
  }
  $gate swapMaster $gate_master
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set sram [$inst getBBox]
  set width [[$gate getMaster] getWidth]
  set height [[$gate getMaster] getHeight]
  if {$x > ([$sram xMin] + [$sram xMax]) / 2} {
    set left [expr {[$sram xMax] + 2 * $dbu}]
  } else {
    set left [expr {[$sram xMin] - 2 * $dbu - $width}]
  }
  set bottom [expr {max([$core yMin] + 3 * $dbu, min([$core yMax] - 3 * $dbu - $height, $y - $height / 2))}]
  $gate setLocation $left $bottom
  $gate setPlacementStatus PLACED
  incr gates
}
if {$gates != 22} {
  error "global place: $gates SRAM clock gates placed, expected 22"
}
puts "global place: $gates SRAM clock gates, $::env(SRAM_CLOCK_GATE), beside their SRAMs' clock pins"

# Add the spare cells, whose flip-flops join the chains
source $::env(FLOW_SCRIPTS)/spare_cells.tcl

# Stitch the scan chains by location
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
