# Top pin order

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Clock at the centre of the north edge
set m5 [[ord::get_db_tech] findLayer M5]
set m5_grid [$block findTrackGrid $m5]
set clk_x [ord::dbu_to_microns [lindex [$m5_grid getGridX] [expr {[llength [$m5_grid getGridX]] / 2}]]]
place_pin -pin_name clk -layer M5 -location [list $clk_x [expr {$die_height - 0.25}]] \
  -pin_size [list [ord::dbu_to_microns [$m5 getWidth]] 0.5] -force_to_die_boundary

# Group the ports
# Each partition's key, result and scan ports form one group. West of the clock
# the groups run u_pipe0, 2, 4, 6 towards the centre, and east of it u_pipe7, 5,
# 3, 1 away from it. The buses of the far rows then take the middle of the
# spine and those of the near rows peel off at its sides without crossing.
proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "${name}\[$bit\]"
  }
  return $bits
}
proc partition_ports {index} {
  set first [expr {8 * $index}]
  set scan {}
  for {set chain $first} {$chain < $first + 8} {incr chain} {
    lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return [concat key${index}_valid [bus_bits key${index}_data 40] [bus_bits key${index}_tag 12] \
    res${index}_valid [bus_bits res${index}_tag 12] [bus_bits res${index}_action 24] \
    [bus_bits res${index}_kind 2] $scan]
}
set top_scan {}
for {set chain 64} {$chain < 72} {incr chain} {
  lappend top_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set west_groups [list [partition_ports 0] [partition_ports 2] [partition_ports 4] [partition_ports 6] \
  [concat cfg_in_valid cfg_in_ready [bus_bits cfg_in_data 64] rst_n]]
set east_groups [list [concat scan_en $top_scan cfg_out_valid cfg_out_ready [bus_bits cfg_out_data 64]] \
  [partition_ports 7] [partition_ports 5] [partition_ports 3] [partition_ports 1]]

# Check that the groups hold every port
set grouped [concat clk {*}$west_groups {*}$east_groups]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
if {[lsort $grouped] ne [lsort $ports]} {
  utl::error FLW 4 "Pin groups and ports differ:\
    [llength $grouped] grouped, [llength $ports] ports."
}

# Share the north edge out by pin count
# Each side keeps 10 um clear at the corner and 2 um at the clock, and its pins
# stand evenly spaced on the free M5 tracks. A pin within 0.2 um of an M5 strap
# cuts that strap short of the top row's outer rail, and the port buffers in
# that row then hung on 150 um of bare rail (22.5 mV, run ermera_cls_signoff_1).
set corner 10.0
set gap 2.0
proc place_side {groups left right y} {
  set block [ord::get_db_block]
  set m5 [[ord::get_db_tech] findLayer M5]
  set pitch $::env(TOP_M5_STRAP_PITCH)
  set offset $::env(TOP_M5_STRAP_OFFSET)
  set clear 0.2
  set free {}
  foreach track [[$block findTrackGrid $m5] getGridX] {
    set x [ord::dbu_to_microns $track]
    if {$x < $left || $x > $right} {
      continue
    }
    set phase [expr {fmod($x - $offset + $clear, $pitch)}]
    if {$phase < 0} {
      set phase [expr {$phase + $pitch}]
    }
    if {$phase > 2 * $clear + 0.192} {
      lappend free $x
    }
  }
  set count 0
  foreach group $groups {
    incr count [llength $group]
  }
  if {$count > [llength $free]} {
    utl::error FLW 5 "$count pins for [llength $free] free M5 tracks from $left to $right um."
  }
  set size [list [ord::dbu_to_microns [$m5 getWidth]] 0.5]
  set y [expr {$y - 0.25}]
  set slot 0
  foreach group $groups {
    foreach port $group {
      set track_x [lindex $free [expr {int(($slot + 0.5) * [llength $free] / $count)}]]
      place_pin -pin_name $port -layer M5 -location [list $track_x $y] \
        -pin_size $size -force_to_die_boundary
      incr slot
    }
  }
  puts "pins: [llength $groups] groups, $count pins on [llength $free] free M5 tracks from $left to $right um"
}
place_side $west_groups $corner [expr {$clk_x - $gap}] $die_height
place_side $east_groups [expr {$clk_x + $gap}] [expr {$die_width - $corner}] $die_height
