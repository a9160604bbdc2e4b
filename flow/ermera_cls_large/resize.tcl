# Setup repair of ermera_cls_large after placement

# Repair setup at the slow corner before legalization. The key and result hops
# to row 3 run about 650 um, and the buffers that repair_design leaves on them
# for slew alone missed the period by up to 208 ps (run ermera_cls_large_place_1).
# Hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup

# Sort the repair buffers into the fences where they stand
# A buffer that the repair puts on a fenced register's net joins that
# register's group, wherever it stands, and one that it puts inside a fence
# joins none. The legalizer pulled a buffer of the first kind on a row 3
# station's output 530 um back into the station's fence, and pushed buffers of
# the second kind 160 um along the spine out of a fence.
set block [ord::get_db_block]
proc fence_of {box groups} {
  foreach group $groups {
    foreach boundary [[$group getRegion] getBoundaries] {
      if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] &&
          [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
        return $group
      }
    }
  }
  return "NULL"
}
set groups {}
foreach group [$block getGroups] {
  if {[$group getRegion] ne "NULL"} {
    lappend groups $group
  }
}
set released 0
set joined 0
foreach inst [$block getInsts] {
  if {[$inst getSourceType] ne "TIMING"} {
    continue
  }
  set group [$inst getGroup]
  set fence [fence_of [$inst getBBox] $groups]
  if {$group eq $fence} {
    continue
  }
  if {$group ne "NULL"} {
    $group removeInst $inst
    incr released
  }
  if {$fence ne "NULL"} {
    $fence addInst $inst
    incr joined
  }
}
puts "resize: $released repair buffers left a fence they stood outside, $joined joined the fence they stood in"
