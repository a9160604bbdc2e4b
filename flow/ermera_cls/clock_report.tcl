# Clock arrival by row

# Read a pin's clock arrival, midway between early and late
proc clock_at_pin {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# Report the north zone and each row against its partitions
set sinks [::clock_arrival::sinks clk]
dict for {corner pins} $sinks {
  set groups [dict create]
  dict for {pin time} $pins {
    set name [get_full_name [$pin instance]]
    if {[regexp {^g_row\[(\d)\]\.u_station} [string map {\\ {}} $name] -> row]} {
      dict lappend groups row$row $time
    } else {
      dict lappend groups north $time
    }
  }
  set internal [expr {[info exists ::pipe_insertion($corner)] ? $::pipe_insertion($corner) : $::env(PIPE_PORT_CLOCK_$corner)}]
  foreach group [lsort [dict keys $groups]] {
    set times [dict get $groups $group]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set line [format "clock rows: %s %-5s %4d registers, %.1f to %.1f, mean %.1f ps" $corner $group [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
    if {[regexp {row(\d)} $group -> row]} {
      foreach index [list [expr {2 * $row}] [expr {2 * $row + 1}]] {
        set arrival [clock_at_pin [get_pins u_pipe$index/clk] $corner]
        if {$arrival ne ""} {
          append line [format ", u_pipe%d pin %.1f port registers %.1f (%+.1f)" $index $arrival \
            [expr {$arrival + $internal}] [expr {$arrival + $internal - $mean}]]
        }
      }
    }
    puts $line
  }
}

# Report the trunk
# The taps and the partitions' clk pins are read where the trunk has them.
# The port registers of the north zone, the stations and the partitions are
# read about their common mean, which is the insertion that the chip sees at
# the top's ports.
set block [ord::get_db_block]
if {[$block findInst clk_root_buffer] ne "NULL"} {
  set top_port_registers {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(key[0-7]_|res[0-7]_|cfg_)} [$bterm getName]]} {
      set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
      lappend top_port_registers {*}[port_clock_registers [$bterm getNet] $direction 8]
    }
  }
  set top_port_registers [lsort -unique $top_port_registers]
  dict for {corner pins} $sinks {
    set internal [expr {[info exists ::pipe_insertion($corner)] ? $::pipe_insertion($corner) : $::env(PIPE_PORT_CLOCK_$corner)}]
    set line "clock trunk: $corner taps"
    for {set row 0} {$row < 4} {incr row} {
      append line [format " %.1f" [clock_at_pin [get_pins clk_tap_${row}_buffer/Y] $corner]]
    }
    append line ", partition clk pins"
    for {set index 0} {$index < 8} {incr index} {
      append line [format " %.1f" [clock_at_pin [get_pins u_pipe$index/clk] $corner]]
    }
    puts "$line ps"
    set sets [dict create north {} stations {} partitions {}]
    dict for {pin time} $pins {
      set name [string map {\\ {}} [get_full_name [$pin instance]]]
      if {[regexp {^g_row\[\d\]\.u_station} $name]} {
        dict lappend sets stations $time
      } elseif {$name in $top_port_registers} {
        dict lappend sets north $time
      }
    }
    for {set index 0} {$index < 8} {incr index} {
      dict lappend sets partitions [expr {[clock_at_pin [get_pins u_pipe$index/clk] $corner] + $internal}]
    }
    set all [concat {*}[dict values $sets]]
    set mean [expr {[tcl::mathop::+ {*}$all] / double([llength $all])}]
    set line [format "clock trunk: %s port registers mean %.1f ps from the clk pin, %d north-zone port registers;" \
      $corner $mean [llength [dict get $sets north]]]
    dict for {name times} $sets {
      append line [format " %s %+.1f to %+.1f" $name [expr {[tcl::mathfunc::min {*}$times] - $mean}] \
        [expr {[tcl::mathfunc::max {*}$times] - $mean}]]
    }
    puts $line
  }
}
