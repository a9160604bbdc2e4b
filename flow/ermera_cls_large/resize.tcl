# Setup repair of ermera_cls_large after placement

# Repair setup at the slow corner before legalization. The key and result hops
# to row 3 run about 650 um, and the buffers that repair_design leaves on them
# for slew alone missed the period by up to 104 ps (run ermera_cls_large_place_1).
# Hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup

# Let repair buffers outside their fence leave its group
# A buffer that the repair puts on a fenced register's net joins that
# register's group, wherever it stands. The legalizer then pulled such a buffer
# on a row 3 station's output 530 um back into the station's fence.
set block [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  set boxes [$region getBoundaries]
  foreach inst [$group getInsts] {
    if {[$inst getSourceType] ne "TIMING"} {
      continue
    }
    set box [$inst getBBox]
    set inside 0
    foreach boundary $boxes {
      if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] &&
          [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      $group removeInst $inst
      incr released
    }
  }
}
puts "resize: $released repair buffers outside their fences left its group"
