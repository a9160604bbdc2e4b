# Flat timing of the top and its partitions

fconfigure stdout -buffering line
set started [clock milliseconds]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set grade $::env(CLS_GRADE)
set out $::env(FLAT_OUT)
set side [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]

proc say {text} {
  puts "flat: $::grade $::mode $::corner $text ([expr {([clock milliseconds] - $::started) / 1000}] s)"
}

proc names {objects} {
  lmap object $objects { get_full_name $object }
}

proc extreme {function values} {
  if {![llength $values]} {
    return none
  }
  format %.2f [tcl::mathfunc::$function {*}$values]
}

# Results are written as they are found, so that a session that stops early
# leaves no complete record.
set results [open $out/results.tsv w]
proc record {key args} {
  puts $::results [join [list $key {*}$args] "\t"]
  flush $::results
}
record grade $grade
record mode $mode
record corner $corner
record check $check

# Check the inputs
set inputs {}
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PIPE_NETLIST FLAT_PIPE_SPEF FLAT_SDC} {
  set file $::env($name)
  if {![file isfile $file] || [file size $file] == 0} {
    error "missing input $name: $file"
  }
  dict set inputs $name $file
}
if {![llength $::env(FLAT_LIBS)]} {
  error "no Liberty files for the $corner corner"
}

# Read the libraries
foreach library $::env(FLAT_LIBS) {
  if {![file isfile $library]} {
    error "missing Liberty file $library"
  }
  read_liberty $library
}
say "read [llength $::env(FLAT_LIBS)] libraries"

# Link both levels
set top $::env(FLAT_TOP)
set partition $::env(FLAT_PARTITION)
read_verilog [dict get $inputs FLAT_PIPE_NETLIST]
read_verilog [dict get $inputs FLAT_TOP_NETLIST]
if {![link_design $top]} {
  error "$top does not link"
}
set pipes [lsort -dictionary [names [get_cells -filter "ref_name == $partition" *]]]
if {$pipes ne [lmap index {0 1 2 3 4 5 6 7} { string cat u_pipe $index }]} {
  error "the top holds the partition copies {$pipes}, not u_pipe0 to u_pipe7"
}
record pipes {*}$pipes
say "linked $top with [llength $pipes] copies of $partition"

# Read the parasitics of both levels
# Every SPEF is read before any query of nets or pins, because a read after
# such queries crashed the timer.
read_spef [dict get $inputs FLAT_TOP_SPEF]
foreach pipe $pipes {
  read_spef -path $pipe [dict get $inputs FLAT_PIPE_SPEF]
}
say "read the parasitics of the top and of every copy"

# Hold the clock gates' test enable low in shift mode
# The timer drops a gate's unconditional clock arc, the only one that passes a
# rising edge, wherever the condition of its other arc, (ENA) + (!ENA * SE), is
# true, as it is with scan_en at 1. Each gate's SE pin is held at 0 instead, so
# that the condition stays unknown and the clock passes. The scan flip-flops
# still take scan_en as 1. The timer warns once at each gate that the two values
# differ, and only these warnings are accepted.
set gate_pins {}
if {$mode eq "shift"} {
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  set gate_pins [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  if {![llength $gates] || [llength $gate_pins] != [llength $gates]} {
    error "found [llength $gate_pins] test enable pins on [llength $gates] clock gates"
  }
  set_case_analysis 0 $gate_pins
  say "held the test enable of [llength $gate_pins] clock gates at 0"
}
set gate_names [names $gate_pins]
set listing [open $out/clock_gates.txt w]
foreach name $gate_names {
  puts $listing $name
}
close $listing
record clock_gates [llength $gate_pins]

# Read the constraints
# The top's port budgets count from the mean clock arrival at the top's own
# registers, which sign-off measures with the partitions as macros. The clock is
# held off the partitions while the constraints are read, so that at_mean_arrival
# measures the same registers, and released before any timing. Sign-off holds
# scan_en by case analysis rather than as the layout flow frees it.
set pipe_clock_cells {}
foreach pipe $pipes {
  foreach pin [get_pins -of_objects [get_nets $pipe/clk]] {
    if {[get_property $pin direction] eq "input"} {
      lappend pipe_clock_cells [get_cells -of_objects $pin]
    }
  }
}
if {[llength $pipe_clock_cells] != [llength $pipes]} {
  error "expected one clock root cell in each copy, found [llength $pipe_clock_cells]"
}
set_disable_timing $pipe_clock_cells
unset -nocomplain ::env(CLS_SCAN_EN_FREE)
set ::clock_tree_built 1
source [dict get $inputs FLAT_SDC]
unset_disable_timing $pipe_clock_cells
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]
record period [format %.1f $period]
say "read [file tail [dict get $inputs FLAT_SDC]] at speed grade $grade, clk period [format %.1f $period] ps"

# Check the reference of the top's budgets
if {![info exists outside] || [llength $outside] != 4} {
  error "the constraints left no reference pin for the top's budgets: {[expr {[info exists outside] ? $outside : ""}]}"
}
set reference [get_full_name [lindex $outside 3]]
if {[string match u_pipe* $reference]} {
  error "the top's budgets count from $reference, inside a partition"
}
record reference_pin $reference

# Update the timing
# Pin properties are read only after an update, because reading them first
# crashed the timer.
set worst [worst_slack -$side]
say "timed"

# Check the exceptions that the partition's own constraints hold
# The partition sets scan_en by case analysis and doubles the SRAM derate. The
# top sets the same case value at its scan_en port, which must reach every copy,
# and the same SRAM derate, which must find the SRAMs.
if {![llength $typical_only]} {
  error "the SRAM derate of the top's constraints found no SRAM cell"
}
set scan_value [expr {$mode eq "shift" ? 1 : 0}]
foreach pipe $pipes {
  set loads [get_pins -of_objects [get_nets $pipe/scan_en]]
  if {![llength $loads]} {
    error "$pipe/scan_en reaches no cell"
  }
  foreach pin $loads {
    set value [sta::pin_sim_logic_value $pin]
    set wanted [expr {[get_full_name $pin] in $gate_names ? 0 : $scan_value}]
    if {$value ne $wanted} {
      error "[get_full_name $pin] takes scan_en as '$value', not $wanted"
    }
  }
}
foreach pin $gate_pins {
  set value [sta::pin_sim_logic_value $pin]
  if {$value ne "0"} {
    error "the clock gate pin [get_full_name $pin] is '$value', not 0"
  }
}
say "scan_en is $scan_value at every copy, SRAM derate on [llength $typical_only] cell"

# Count unannotated nets
# A driver whose net has no load across the hierarchy is not extracted, and is
# counted apart.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set split [string first "partially unannotated" $text]
if {![regexp {Found (\d+) unannotated drivers\.} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers\.} $text -> partial] || $split < 0} {
  error "report_parasitic_annotation gave no counts"
}
set drivers [lmap line [regexp -all -inline -line {^ \S+$} [string range $text 0 $split]] { string trim $line }]
set partial_drivers [lmap line [regexp -all -inline -line {^ \S+$} [string range $text $split end]] { string trim $line }]
if {[llength $drivers] != $unannotated || [llength $partial_drivers] != $partial} {
  error "report_parasitic_annotation listed [llength $drivers] and [llength $partial_drivers] drivers for $unannotated and $partial"
}
set loaded {}
set dangling 0
foreach driver $drivers {
  set loads 0
  set net [get_nets -quiet -of_objects [get_pins $driver]]
  if {$net in {"" NULL}} {
    # An open output, as a spare gate's, loads nothing
    incr dangling
    continue
  }
  set connected [$net connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_leaf] && [get_property $other direction] eq "input"} {
      incr loads
    }
  }
  $connected finish
  if {$loads} {
    lappend loaded $driver
  } else {
    incr dangling
  }
}
record unannotated_loaded [llength $loaded] {*}[lrange $loaded 0 9]
record unannotated_dangling $dangling
record partially_annotated $partial {*}[lrange $partial_drivers 0 9]
say "unannotated nets with loads: [llength $loaded], without: $dangling, partly annotated: $partial"

# Count unconstrained endpoints
# An endpoint that only input ports reach, all of them false paths in this
# mode, is left out by the constraints (scan_in in functional mode) and is
# counted apart. The constraints as read are kept with the results.
write_sdc -no_timestamp $out/constraints.sdc
set file [open $out/constraints.sdc]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set false_from {}
foreach line [split $text "\n"] {
  if {[regexp {^set_false_path\s} $line] && ![regexp -- {-(setup|hold|through|to|rise_to|fall_to)\s} $line]} {
    foreach {match name} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
      lappend false_from $name
    }
  }
}
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set count 0
set listed {}
if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?\.} $text -> count]} {
  set listed [lmap line [regexp -all -inline -line {^  \S+$} $text] { string trim $line }]
} elseif {[string trim $text] ne ""} {
  error "unread check_setup output: [string range $text 0 400]"
}
if {[llength $listed] != $count} {
  error "check_setup listed [llength $listed] unconstrained endpoints for $count"
}
set unconstrained {}
set excused 0
set listing [open $out/unconstrained.txt w]
foreach name $listed {
  set endpoint [get_pins -quiet $name]
  if {![llength $endpoint]} {
    set endpoint [get_ports $name]
  }
  set starts [names [get_fanin -to $endpoint -startpoints_only -flat]]
  set false_only [expr {[llength $starts] > 0}]
  foreach start $starts {
    if {$start ni $false_from} {
      set false_only 0
    }
  }
  if {$false_only} {
    incr excused
  } else {
    lappend unconstrained $name
  }
  puts $listing "$name [expr {$false_only ? "false" : "unconstrained"}] from $starts"
}
close $listing
record unconstrained [llength $unconstrained] {*}[lrange $unconstrained 0 9]
record unconstrained_false $excused
with_output_to_variable text { check_setup -verbose -no_clock -loops -generated_clocks }
if {[string trim $text] ne ""} {
  error "check_setup: [string range [string trim $text] 0 400]"
}
say "unconstrained endpoints: [llength $unconstrained], and $excused behind false paths from ports"

# Record slack, total negative slack and failing endpoints
set tns [total_negative_slack -$side]
set failing [sta::endpoint_violation_count $side]
set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
if {$path eq ""} {
  error "no $check path found"
}
record worst_slack [format %.1f $worst]
record tns [format %.1f $tns]
record failing_endpoints $failing
record worst_start [get_full_name [get_property $path startpoint]]
record worst_end [get_full_name [get_property $path endpoint]]
report_checks -path_delay $side -format full_clock_expanded -fields {slew cap input_pins fanout} \
  -digits 1 > $out/worst_path.rpt
report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 \
  >> $out/worst_path.rpt
say "worst $check slack [format %.1f $worst] ps, TNS [format %.1f $tns] ps, $failing failing endpoints"

# Find the worst endpoint of the top and of each copy
set worst_of {}
set endpoints [sta::endpoints]
set timed 0
foreach pin $endpoints {
  set name [get_full_name $pin]
  set owner [expr {[regexp {^(u_pipe\d+)/} $name -> pipe] ? $pipe : "top"}]
  set slack [get_property $pin slack_$side]
  if {$slack eq "INF" || $slack eq "-INF"} {
    continue
  }
  incr timed
  if {![dict exists $worst_of $owner] || $slack < [lindex [dict get $worst_of $owner] 0]} {
    dict set worst_of $owner [list $slack $name]
  }
}
foreach owner [concat top $pipes] {
  if {![dict exists $worst_of $owner]} {
    error "no timed endpoint in $owner"
  }
  lassign [dict get $worst_of $owner] slack name
  record worst_in_$owner [format %.1f $slack] $name
}
record endpoints [llength $endpoints] $timed
say "$check slack at $timed of [llength $endpoints] endpoints"

# Measure each copy's mean register clock arrival
# at_mean_arrival's own definition is used, midway between early and late at the
# active edge, with the SRAMs left out as sign-off leaves macros out.
set sram_cells [lsort -unique [lmap cell $typical_only { get_name $cell }]]
set latencies [::clock_arrival::latencies $sram_cells]
if {![dict exists $latencies clk]} {
  error "no register is clocked by clk"
}
set sums {}
dict for {pin corners} [dict get $latencies clk] {
  set name [get_full_name $pin]
  set owner [expr {[regexp {^(u_pipe\d+)/} $name -> pipe] ? $pipe : "top"}]
  set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
  dict lappend sums $owner $time
  if {$name eq $reference} {
    record reference_latency [format %.2f $time]
  }
}
set means [open $out/means.tsv w]
puts $means "owner\tregisters\tmean_ps"
foreach owner [concat top $pipes] {
  if {![dict exists $sums $owner]} {
    error "no clocked register in $owner"
  }
  set times [dict get $sums $owner]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set mean_of $owner $mean
  puts $means [format "%s\t%d\t%.2f" $owner [llength $times] $mean]
}
close $means
record top_mean [format %.2f [dict get $mean_of top]]
say "mean clock arrival [format %.1f [dict get $mean_of top]] ps at the top's registers"

# Time the SRAMs' clock gates
# Each SRAM is clocked through its own gate. The gate's enable is timed against
# the gate's clock, which arrives before the SRAM's, and
# the SRAM's inputs against the SRAM's clock. The SRAM's clock arrival, midway
# between early and late as the registers' mean, is given against that mean.
proc clock_driver {pin} {
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] eq "output"} {
      return [get_cells -of_objects $other]
    }
  }
  return ""
}
set gate_count 0
set gate_worst ""
set input_worst ""
set offsets {}
set sram_clocks [open $out/sram_clocks.tsv w]
puts $sram_clocks [join {sram gate enable_slack input_slack clock_ps copy_mean_ps offset_ps} "\t"]
set srams {}
foreach macro $::env(FLAT_SRAMS) {
  lappend srams {*}[get_cells -hierarchical -filter "ref_name == $macro"]
}
foreach sram $srams {
  set name [get_full_name $sram]
  set clock_pin [get_pins $name/clk]
  set gate [clock_driver $clock_pin]
  if {$gate eq "" || ![string match ICG* [get_property $gate ref_name]]} {
    error "the clock pin of $name is not driven by a clock gate"
  }
  set enable_slack [get_property [get_pins -of_objects $gate -filter "lib_pin_name == ENA"] slack_$side]
  if {$enable_slack eq "INF" || $enable_slack eq "-INF"} {
    error "the enable of the clock gate [get_full_name $gate] is not timed"
  }
  set input_slack ""
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    if {[get_name $pin] eq "clk"} {
      continue
    }
    set slack [get_property $pin slack_$side]
    if {$slack ne "INF" && $slack ne "-INF" && ($input_slack eq "" || $slack < $input_slack)} {
      set input_slack $slack
    }
  }
  if {$input_slack eq ""} {
    error "no input of $name is timed"
  }
  set owner [expr {[regexp {^(u_pipe\d+)/} $name -> pipe] ? $pipe : "top"}]
  set clock_time [expr {([get_property $clock_pin arrival_max_rise] + [get_property $clock_pin arrival_min_rise]) / 2}]
  set offset [expr {$clock_time - [dict get $mean_of $owner]}]
  lappend offsets $offset
  puts $sram_clocks [join [list $name [get_full_name $gate] [format %.2f $enable_slack] [format %.2f $input_slack] \
    [format %.2f $clock_time] [format %.2f [dict get $mean_of $owner]] [format %.2f $offset]] "\t"]
  if {$gate_worst eq "" || $enable_slack < [lindex $gate_worst 0]} {
    set gate_worst [list $enable_slack [get_full_name $gate]]
  }
  if {$input_worst eq "" || $input_slack < [lindex $input_worst 0]} {
    set input_worst [list $input_slack $name]
  }
  incr gate_count
}
close $sram_clocks
if {!$gate_count} {
  error "no SRAM found"
}
record sram_gates $gate_count
record sram_gate_slack [format %.1f [lindex $gate_worst 0]] [lindex $gate_worst 1]
record sram_input_slack [format %.1f [lindex $input_worst 0]] [lindex $input_worst 1]
record sram_clock_offset [extreme min $offsets] [extreme max $offsets]
report_checks -path_delay $side -to [get_pins [lindex $gate_worst 1]/ENA] -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $out/sram_gate_path.rpt
say "$gate_count SRAM clock gates, enable $check slack [format %.1f [lindex $gate_worst 0]] ps, SRAM inputs [format %.1f [lindex $input_worst 0]] ps, SRAM clocks [extreme min $offsets] to [extreme max $offsets] ps from their copy's mean"

# Measure the partition ports
# Inputs are read at the cells behind the pin, outputs at the cell that drives
# it. The wire between pin and cell lies inside the partition and adds well
# under a picosecond. The required time of an output is its arrival plus its
# slack for setup, and its arrival less its slack for hold. Slews are the late
# ones at both corners.
set ports [open $out/ports.tsv w]
puts $ports [join {instance port direction cells arrival_rise arrival_fall required_rise required_fall
  slack_rise slack_fall slew_rise slew_fall outside_pin_cap outside_blocks} "\t"]
foreach pipe $pipes {
  foreach pin [get_pins $pipe/*] {
    set port [get_name $pin]
    set direction [get_property $pin direction]
    set inside {}
    set outside_cap 0.0
    set outside_blocks 0
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {$direction ne "output" || [string match $pipe/* [get_full_name $other]]} {
        continue
      }
      set library_port [$other liberty_port]
      if {$library_port eq "" || $library_port eq "NULL"} {
        incr outside_blocks
      } elseif {[get_property $other direction] eq "input"} {
        set outside_cap [expr {$outside_cap + [get_property $library_port capacitance]}]
      }
    }
    foreach other [get_pins -of_objects [get_nets $pipe/$port]] {
      set wanted [expr {$direction eq "input" ? "input" : "output"}]
      if {[get_property $other direction] eq $wanted} {
        lappend inside $other
      }
    }
    set row [list $pipe $port $direction [llength $inside]]
    foreach rf {rise fall} {
      lappend row [extreme $side [lmap cell_pin $inside { get_property $cell_pin arrival_${side}_$rf }]]
    }
    foreach rf {rise fall} {
      set values {}
      foreach cell_pin [expr {$direction eq "output" ? $inside : {}}] {
        set arrival [get_property $cell_pin arrival_${side}_$rf]
        set slack [get_property $cell_pin slack_${side}_$rf]
        if {$slack eq "INF" || $slack eq "-INF"} {
          continue
        }
        lappend values [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
      }
      lappend row [extreme [expr {$side eq "max" ? "min" : "max"}] $values]
    }
    foreach rf {rise fall} {
      set values {}
      foreach cell_pin $inside {
        set slack [get_property $cell_pin slack_${side}_$rf]
        if {$slack ne "INF" && $slack ne "-INF"} {
          lappend values $slack
        }
      }
      lappend row [extreme min $values]
    }
    foreach rf {rise fall} {
      lappend row [extreme max [lmap cell_pin $inside { get_property $cell_pin slew_max_$rf }]]
    }
    lappend row [format %.3f $outside_cap] $outside_blocks
    puts $ports [join $row "\t"]
  }
}
close $ports
say "measured the ports of every copy"

# Time scan_en itself in shift mode
# Sign-off and the rest of this session hold scan_en at 1, so its own net is
# timed nowhere else. Freed here, it reaches every scan flip-flop's SE pin as
# data within the tester's budget, while the clock gates' test enable stays
# held at 0.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set enable_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] \
    -filter "lib_pin_name == SE"]
  if {![llength $enable_pins]} {
    error "no scan enable pin of a scan flip-flop found"
  }
  set timed_enables 0
  set enable_worst ""
  foreach pin $enable_pins {
    set slack [get_property $pin slack_$side]
    if {$slack eq "INF" || $slack eq "-INF"} {
      continue
    }
    incr timed_enables
    if {$enable_worst eq "" || $slack < [lindex $enable_worst 0]} {
      set enable_worst [list $slack [get_full_name $pin]]
    }
  }
  if {$enable_worst eq ""} {
    error "scan_en reaches no timed scan enable pin"
  }
  record scan_en_pins [llength $enable_pins] $timed_enables
  record scan_en_slack [format %.1f [lindex $enable_worst 0]] [lindex $enable_worst 1]
  report_checks -path_delay $side -from [get_ports scan_en] -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $out/scan_en_path.rpt
  say "scan_en $check slack [format %.1f [lindex $enable_worst 0]] ps at $timed_enables of [llength $enable_pins] enable pins"
}

record seconds [expr {([clock milliseconds] - $started) / 1000}]
record complete yes
close $results
