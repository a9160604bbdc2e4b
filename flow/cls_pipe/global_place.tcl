# After global placement of cls_pipe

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

# Add the spare cells, whose flip-flops join the chains
source $::env(FLOW_SCRIPTS)/spare_cells.tcl

# Stitch the scan chains by location
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
