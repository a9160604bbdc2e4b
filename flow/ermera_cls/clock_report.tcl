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
  set internal $::env(PIPE_PORT_CLOCK_$corner)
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
