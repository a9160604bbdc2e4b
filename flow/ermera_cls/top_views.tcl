# Timing views of the top

set out $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $out

# Read one corner, the partition's view of it and the routed top
# Each corner has a session of its own, because with several corners loaded
# the fast view gets the slow delays, which hides hold misses at the chip.
foreach library $::env(VIEW_LIBS) {
  if {![file isfile $library]} {
    utl::error FLW 51 "Missing Liberty file $library."
  }
  read_liberty $library
}
read_db $::env(VIEW_DB)
set block [ord::get_db_block]
puts "views: $corner view of [$block getName] from $::env(VIEW_DB)"

# Constrain it without driving cells
# write_timing_model counts an input's driving cell into every arc, and the
# chip's own driver would then be counted twice.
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
if {!$dropped} {
  utl::error FLW 52 "No set_driving_cell line in $::env(VIEW_SDC)."
}
set sdc $out/ermera_cls_views.sdc
set file [open $sdc w]
puts $file [join $kept "\n"]
close $file
puts "views: dropped $dropped set_driving_cell lines"
read_sdc $sdc
source $::env(VIEW_RC)

# Take the routed parasitics
# The kit's extraction rules hold one corner, so one extraction serves every
# corner, as at sign-off.
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
with_output_to_variable text { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers\.} $text -> unannotated]} {
  utl::error FLW 53 "report_parasitic_annotation gave no count."
}
puts "views: parasitics from $::env(VIEW_SPEF), $unannotated unannotated drivers"

# Write the timing model
# Source latency 0 puts the whole clock insertion inside the model, so every
# port is timed against the clk pin.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ermera_cls_$corner -cell_name ermera_cls $out/ermera_cls_$corner.lib
puts "views: wrote $out/ermera_cls_$corner.lib"

if {![info exists ::env(VIEW_BANDS)]} {
  exit 0
}

# List the reserved M6 bands
# The top's floorplan blocks each band by an M6 obstruction from the west edge
# to the east edge. The abstract check holds the abstract to these.
set die [$block getDieArea]
set m6 [[$block getTech] findLayer M6]
set dbu [$block getDbUnitsPerMicron]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6 && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
    lappend bands [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
  }
}
if {![llength $bands]} {
  utl::error FLW 54 "No full-width M6 obstruction in [$block getName]."
}
set file [open $::env(VIEW_BANDS) w]
puts $file "y_low_um\ty_high_um\tx_low_um\tx_high_um"
foreach band [lsort -integer -index 0 $bands] {
  puts $file [join [lmap value $band { format %.3f [expr {$value / double($dbu)}] }] "\t"]
}
close $file
puts "views: wrote [llength $bands] M6 bands to $::env(VIEW_BANDS)"
