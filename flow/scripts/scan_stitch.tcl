# Scan chain stitching

# Chains are cut from the flip-flops by location after global placement. The die
# is split into as many horizontal stripes of equal count as there are chains,
# north first. Each chain runs east along the upper half of its stripe and
# back west along the lower half, so both its ends lie near the spine edge.
set block [ord::get_db_block]
set longest 500

# Return the net on a flip-flop's QN, making one if the output is open
proc scan_output_net {block flop} {
  set pin [$flop findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_qn_[string map {\\ {} . _ [ _ ] _ $ _} [$flop getName]]"]
    $pin connect $net
  }
  return $net
}

# Remove the buffers, inverters and tie cells that drove a net nobody reads now
proc scan_prune {net} {
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  set inputs {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![regexp {^(BUF|INV|TIE|HB)} [[$inst getMaster] getName]]} {
      return
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    scan_prune $input
  }
}

proc scan_json {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# Collect the flip-flops and the scan ports
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# A level whose lower chains run through its partitions stitches only its own,
# from SCAN_FIRST_CHAIN on. Without SCAN_CHAIN_COUNT every scan_in from there on
# gets a chain.
set first_chain 0
if {[info exists ::env(SCAN_FIRST_CHAIN)]} {
  set first_chain $::env(SCAN_FIRST_CHAIN)
}
if {[info exists ::env(SCAN_CHAIN_COUNT)]} {
  set chain_count $::env(SCAN_CHAIN_COUNT)
} else {
  set chain_count 0
  while {[$block findBTerm "scan_in\[[expr {$first_chain + $chain_count}]\]"] ne "NULL"} {
    incr chain_count
  }
}
set last_chain [expr {$first_chain + $chain_count - 1}]
if {$chain_count == 0 || [$block findBTerm "scan_in\[$first_chain\]"] eq "NULL" ||
    [$block findBTerm "scan_in\[$last_chain\]"] eq "NULL" ||
    [$block findBTerm "scan_out\[$last_chain\]"] eq "NULL"} {
  error "scan stitch: scan_in and scan_out ports do not pair up"
}
# Flip-flops that must directly follow another, such as a synchronizer's second
# stage after its first, so that the first stage feeds nothing but the second.
# They are taken out here and put back behind their leader once the chains are cut.
set followers {}
if {[info exists ::env(SCAN_FOLLOW)]} {
  foreach {leader_name follower_name} $::env(SCAN_FOLLOW) {
    set leader [$block findInst $leader_name]
    set follower [$block findInst $follower_name]
    if {$leader eq "NULL" || $follower eq "NULL"} {
      error "scan stitch: no flip-flop pair $leader_name, $follower_name"
    }
    lappend followers $leader $follower
    set flops [lsearch -all -inline -not -index 0 $flops $follower]
  }
}

set total [llength $flops]
if {$total > $chain_count * $longest} {
  error "scan stitch: $total flip-flops do not fit $chain_count chains of $longest"
}

# Flip-flops that must not end a chain, such as a synchronizer's first stage
set no_tail {}
if {[info exists ::env(SCAN_NO_TAIL)]} {
  set no_tail $::env(SCAN_NO_TAIL)
}

set flops [lsort -integer -decreasing -index 2 $flops]
set records {}
set start 0
for {set stripe_index 0} {$stripe_index < $chain_count} {incr stripe_index} {
  set chain [expr {$first_chain + $stripe_index}]

  # Cut the stripe and order it east along its upper half, west along its lower
  set size [expr {$total / $chain_count + ($stripe_index < $total % $chain_count)}]
  set stripe [lrange $flops $start [expr {$start + $size - 1}]]
  incr start $size
  set half [expr {($size + 1) / 2}]
  set order [concat \
    [lsort -integer -increasing -index 1 [lrange $stripe 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]]
  set order [lmap entry $order { lindex $entry 0 }]

  # Keep a flip-flop that must not be last, or that drives a port, off the tail
  set last [lindex $order end]
  set plain [string map {\\ {}} [$last getName]]
  set bad_tail [llength [[scan_output_net $block $last] getBTerms]]
  foreach pattern $no_tail {
    if {[string match $pattern $plain]} {
      set bad_tail 1
    }
  }
  if {$bad_tail} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }
  set plain [string map {\\ {}} [[lindex $order end] getName]]
  foreach pattern $no_tail {
    if {[string match $pattern $plain]} {
      error "scan stitch: chain $chain still ends on $plain"
    }
  }

  # Put each follower right behind its leader
  foreach {leader follower} $followers {
    set position [lsearch -exact $order $leader]
    if {$position >= 0} {
      set order [linsert $order [expr {$position + 1}] $follower]
    }
  }
  set size [llength $order]

  # Feed the head from scan_in, dropping any buffer that drives nothing
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set head_net [$scan_in getNet]
  if {$head_net eq "NULL"} {
    set head_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $head_net
  }
  foreach term [$head_net getITerms] {
    set output [[$term getInst] findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      scan_prune [$output getNet]
    }
  }
  [[lindex $order 0] findITerm SI] connect $head_net

  # Link each flip-flop's QN to the next one's SI
  for {set index 1} {$index < $size} {incr index} {
    set previous [lindex $order [expr {$index - 1}]]
    [[lindex $order $index] findITerm SI] connect [scan_output_net $block $previous]
  }

  # Drive scan_out from the tail, through the port buffer where there is one
  set tail_net [scan_output_net $block [lindex $order end]]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$scan_out getNet]
  set driver "NULL"
  foreach term [$out_net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set old_net [$input getNet]
    $input disconnect
    $input connect $tail_net
  } else {
    # Give the port a buffer of its own where placement left none. Sign-off wants
    # a buffer at every port that switches, and the tail may be any flip-flop.
    set old_net $out_net
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
    set buffer [odb::dbInst_create $block $master "scan_out_buffer_$chain"]
    set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [$core xMin] [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin_box yMin]))}]
    $buffer setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
    $scan_out disconnect
    $scan_out connect $port_net
    [$buffer findITerm Y] connect $port_net
    [$buffer findITerm A] connect $tail_net
    puts "scan stitch: scan_out\[$chain\] had no port buffer, gave it [$buffer getName]"
  }
  scan_prune $old_net

  # A chain inverts when it holds an odd number of QN-only flip-flops
  set names [lmap flop $order { scan_json [string map {\\ {}} [$flop getName]] }]
  lappend records [format {{"index": %d, "scan_in": %s, "scan_out": %s, "length": %d, "inverting": %s, "flops": [%s]}} \
    $chain [scan_json "scan_in\[$chain\]"] [scan_json "scan_out\[$chain\]"] $size \
    [expr {$size % 2 ? "true" : "false"}] [join $names ", "]]
  puts "scan stitch: chain $chain holds $size flip-flops, [expr {$size % 2 ? {inverting} : {not inverting}}]"
}

# Connect the supplies of the port buffers added
global_connect

set file [open $::env(SCAN_CHAINS_FILE) w]
puts $file "{\"design\": [scan_json [$block getName]], \"chains\": \[\n  [join $records ",\n  "]\n\]}"
close $file
puts "scan stitch: wrote $::env(SCAN_CHAINS_FILE)"
