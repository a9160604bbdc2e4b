# Before the clock tree of ermera_cls

# Leave the clock wire estimate to the layers
# The router's estimate takes every clock wire from the layers' own values in
# the parasitics file and ignores a separate clock wire setting, so none is
# made here. The trunk's nets are held to M7 at twice the width by the trunk
# script below.

# Buffer the top's scan ports
# The chains are stitched after the ports were buffered, so a top chain can
# start at its scan_in port with no buffer before the first flip-flop, and end
# on a flip-flop that drives its scan_out port and logic on one net. Sign-off
# wants a buffer at every port that switches.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set index [regsub -all {\D} [$bterm getName] {}]
  set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
    -buffer_name scan_input_$index -net_name scan_input_$index]
  puts "cts: [$bterm getName] buffered by [get_full_name $buffer]"
}

foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set shared 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set shared 1
    }
  }
  if {!$shared} {
    continue
  }
  set index [regsub -all {\D} [$bterm getName] {}]
  set buffer [insert_buffer -load_pins [get_ports [$bterm getName]] -buffer_cell BUFx2_ASAP7_75t_R \
    -buffer_name scan_output_$index -net_name scan_output_$index]
  puts "cts: [$bterm getName] buffered by [get_full_name $buffer]"
}

# Build the clock trunk
source [file join [file dirname [info script]] clock_trunk.tcl]
