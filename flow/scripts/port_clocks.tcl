# Clock arrival at the port registers

# Find the registers right behind the inputs and in front of the outputs,
# through at most four gates. Reset, scan and the clock reach every register
# and are left out.
proc port_clock_registers {net direction depth} {
  if {$depth == 0 || $net eq "NULL"} {
    return {}
  }
  set found {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set flop [string match SDFH* [$master getName]]
    set forward [expr {$direction eq "forward"}]
    if {$forward && ![$term isInputSignal] || !$forward && ![$term isOutputSignal]} {
      continue
    }
    if {$flop} {
      if {!$forward || [[$term getMTerm] getName] eq "D"} {
        lappend found [string map {\\ {}} [$inst getName]]
      }
      continue
    }
    foreach pin [$inst getITerms] {
      if {$forward && [$pin isOutputSignal] || !$forward && [$pin isInputSignal]} {
        lappend found {*}[port_clock_registers [$pin getNet] $direction [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

set port_registers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![regexp {^(key[0-7]?_|res[0-7]?_|cfg_)} [$bterm getName]]} {
    continue
  }
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
  lappend port_registers {*}[port_clock_registers [$bterm getNet] $direction 4]
}
set port_registers [lsort -unique $port_registers]

# Report the spread of their clock arrival at each corner
set arrivals [::clock_arrival::sinks clk]
dict for {corner pins} $arrivals {
  set times {}
  dict for {pin time} $pins {
    if {[string map {\\ {}} [get_full_name [$pin instance]]] in $port_registers} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    error "port clocks: no port register among the clock sinks at $corner"
  }
  set all [dict values $pins]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "port clocks: %s %d port registers, insertion %.1f to %.1f mean %.1f, skew %.1f, worst from mean %.1f; all %d registers %.1f to %.1f" \
    $corner [llength $times] $low $high $mean [expr {$high - $low}] \
    [expr {max($high - $mean, $mean - $low)}] [llength $all] \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
}
