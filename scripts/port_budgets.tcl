# Partition budgets, the reference driver and the partition pins

fconfigure stdout -buffering line
set out $::env(BUDGET_OUT)

foreach library $::env(BUDGET_LIBS) {
  if {![file isfile $library]} {
    error "missing Liberty file $library"
  }
  read_liberty $library
}

# Write the partition's budgets as the timer reads them
# scan_en is held by case analysis, as sign-off holds it.
if {$::env(BUDGET_JOB) eq "budgets"} {
  unset -nocomplain ::env(CLS_SCAN_EN_FREE)
  read_verilog $::env(BUDGET_PIPE_NETLIST)
  link_design $::env(BUDGET_PARTITION)
  source $::env(BUDGET_SDC)
  write_sdc -no_timestamp $out
  puts "budgets: [file tail $::env(BUDGET_SDC)] written to $out"
  exit 0
}

# Measure the partition pins from the top
# Each copy is a cell of the partition's timing view here, so a slew is read at
# the partition pin and a load stops at it, as the partition's own timing sees them.
if {$::env(BUDGET_JOB) eq "pins"} {
  set scene [sta::cmd_scene]
  foreach name {BUDGET_TOP_NETLIST BUDGET_TOP_SPEF BUDGET_SDC} {
    if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
      error "missing input $name: $::env($name)"
    }
  }
  with_output_to_variable units { report_units }
  if {![regexp {time 1ps\M} $units] || ![regexp {capacitance 1fF\M} $units]} {
    error "the libraries give the units {[string trim $units]}, not ps and fF"
  }

  # Link the top on the partition's view
  set top $::env(BUDGET_TOP)
  read_verilog $::env(BUDGET_TOP_NETLIST)
  if {![link_design $top]} {
    error "$top does not link"
  }
  set pipes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $::env(BUDGET_PARTITION)" *] { get_full_name $cell }]]
  if {$pipes ne [lmap index {0 1 2 3 4 5 6 7} { string cat u_pipe $index }]} {
    error "the top holds the partition copies {$pipes}, not u_pipe0 to u_pipe7"
  }
  foreach pipe $pipes {
    set cell [[get_cells $pipe] liberty_cell]
    if {$cell eq "NULL" || $cell eq ""} {
      error "$pipe is not a Liberty cell"
    }
  }
  set view [get_name [[[get_cells u_pipe0] liberty_cell] liberty_library]]
  puts "budgets: linked $top with [llength $pipes] copies of the view $view"

  # Read the top's parasitics
  read_spef $::env(BUDGET_TOP_SPEF)

  # Hold the clock gates' test enable low in shift mode
  # With scan_en at 1 the timer drops the only arc of a clock gate that passes a
  # rising edge. The gates' SE pins are held at 0 before the constraints are read,
  # as in the flat sessions, so that the top is constrained alike in both. The
  # timer warns once at each gate that the two values differ, and only these
  # warnings are accepted.
  set mode $::env(BUDGET_MODE)
  set gate_pins {}
  if {$mode eq "shift"} {
    set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
    set gate_pins [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
    if {![llength $gates] || [llength $gate_pins] != [llength $gates]} {
      error "found [llength $gate_pins] test enable pins on [llength $gates] clock gates"
    }
    set_case_analysis 0 $gate_pins
    puts "budgets: held the test enable of [llength $gate_pins] clock gates at 0"
  }
  set gate_names [lmap pin $gate_pins { get_full_name $pin }]
  set listing [open $::env(BUDGET_GATES) w]
  foreach name $gate_names {
    puts $listing $name
  }
  close $listing

  # Read the top's constraints
  unset -nocomplain ::env(CLS_SCAN_EN_FREE)
  set ::clock_tree_built 1
  source $::env(BUDGET_SDC)
  set_propagated_clock [all_clocks]
  worst_slack -max
  puts "budgets: timed $top with [file tail $::env(BUDGET_SDC)]"

  # Check the case values behind scan_en
  # The port reaches its loads through a tree of buffers. Every load takes the
  # mode's value of scan_en, except the clock gates held at 0.
  set scan_value [expr {$mode eq "shift" ? 1 : 0}]
  set nets [list [get_nets scan_en]]
  set loads {}
  set buffers 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        lappend nets {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        incr buffers
      } else {
        lappend loads $pin
      }
    }
  }
  set load_names [lmap pin $loads { get_full_name $pin }]
  foreach pipe $pipes {
    if {"$pipe/scan_en" ni $load_names} {
      error "scan_en does not reach $pipe through buffers"
    }
  }
  foreach pin $loads name $load_names {
    set value [sta::pin_sim_logic_value $pin]
    set wanted [expr {$name in $gate_names ? 0 : $scan_value}]
    if {$value ne $wanted} {
      error "$name takes scan_en as '$value', not $wanted"
    }
  }
  foreach pin $gate_pins name $gate_names {
    set value [sta::pin_sim_logic_value $pin]
    if {$value ne "0"} {
      error "the clock gate pin $name is '$value', not 0"
    }
  }
  puts "budgets: scan_en is $scan_value at [llength $loads] loads behind $buffers buffers, every copy among them"

  # List the drivers without parasitics
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set split [string first "partially unannotated" $text]
  if {![regexp {Found (\d+) unannotated drivers\.} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers\.} $text -> partial] || $split < 0} {
    error "report_parasitic_annotation gave no counts"
  }
  set missing [lmap line [regexp -all -inline -line {^ \S+$} [string range $text 0 $split]] { string trim $line }]
  set partly [lmap line [regexp -all -inline -line {^ \S+$} [string range $text $split end]] { string trim $line }]
  if {[llength $missing] != $unannotated || [llength $partly] != $partial} {
    error "report_parasitic_annotation listed [llength $missing] and [llength $partly] drivers for $unannotated and $partial"
  }

  # Write every pin of every copy
  # A load is the sum of the other cell pins on the net and the net's wire. The
  # timer's own pin total, which also holds the partition pin, must agree with it.
  set file [open $out w]
  puts $file [join {instance port direction net drivers annotation constant slew_rise slew_fall
    wire_ff pins_ff own_ff outside_ff} "\t"]
  set rows 0
  foreach pipe $pipes {
    foreach pin [get_pins $pipe/*] {
      set port [get_name $pin]
      set direction [get_property $pin direction]
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net]} {
        puts $file [join [list $pipe $port $direction none none none none none none none none none none] "\t"]
        incr rows
        continue
      }
      set own [expr {[[$pin liberty_port] capacitance $scene max] * 1e15}]
      set outside 0.0
      set drivers {}
      set connected [$net connected_pin_iterator]
      while {[$connected has_next]} {
        set other [$connected next]
        set name [get_full_name $other]
        if {[$other is_top_level_port]} {
          if {[get_property $other direction] ne "input"} {
            error "[get_full_name $pin] reaches the top port $name, whose load is not read"
          }
          lappend drivers $name
          continue
        }
        if {![$other is_leaf]} {
          continue
        }
        if {[get_property $other direction] eq "output"} {
          lappend drivers $name
        }
        if {$other ne $pin} {
          set outside [expr {$outside + [[$other liberty_port] capacitance $scene max] * 1e15}]
        }
      }
      $connected finish
      set wire [expr {[$net wire_capacitance $scene max] * 1e15}]
      set pins [expr {[$net pin_capacitance $scene max] * 1e15}]
      if {abs($pins - $own - $outside) > 0.05} {
        error "[get_full_name $pin]: the timer's pin load is [format %.3f $pins] fF, the pins sum to [format %.3f [expr {$own + $outside}]] fF"
      }
      set annotation yes
      foreach driver $drivers {
        if {$driver in $missing} {
          set annotation no
        } elseif {$driver in $partly && $annotation eq "yes"} {
          set annotation partial
        }
      }
      if {![llength $drivers]} {
        set annotation undriven
      }
      set row [list $pipe $port $direction [get_full_name $net] [join $drivers ,] $annotation [sta::pin_sim_logic_value $pin]]
      foreach rf {rise fall} {
        lappend row [format %.3f [get_property $pin slew_max_$rf]]
      }
      foreach value [list $wire $pins $own $outside] {
        lappend row [format %.4f $value]
      }
      puts $file [join $row "\t"]
      incr rows
    }
  }
  close $file
  puts "budgets: $rows partition pins written to $out"
  exit 0
}

# Time the reference driver into the budget load
# set_driving_cell drives with no input transition, so neither does this.
set cell [get_lib_cells */$::env(BUDGET_DRIVER)]
if {[llength $cell] != 1} {
  error "found [llength $cell] library cells named $::env(BUDGET_DRIVER)"
}
set inputs {}
foreach library_pin [get_lib_pins -of_objects $cell] {
  if {[get_property $library_pin direction] eq "input"} {
    lappend inputs [get_name $library_pin]
  }
}
if {[llength $inputs] != 1} {
  error "$::env(BUDGET_DRIVER) has the inputs {$inputs}, not one"
}
set file [open $out.v w]
puts $file "module reference_driver (a, y);\n  input a;\n  output y;"
puts $file "  $::env(BUDGET_DRIVER) u_driver (.[lindex $inputs 0](a), .$::env(BUDGET_DRIVER_PIN)(y));"
puts $file "endmodule"
close $file
read_verilog $out.v
link_design reference_driver
set_load $::env(BUDGET_LOAD) [get_ports y]
set_input_transition 0 [get_ports a]
report_checks -unconstrained -fields {slew cap} -digits 2
set pin [get_pins u_driver/$::env(BUDGET_DRIVER_PIN)]
set file [open $out w]
puts $file "slew_rise\t[get_property $pin slew_max_rise]"
puts $file "slew_fall\t[get_property $pin slew_max_fall]"
close $file
puts "budgets: $::env(BUDGET_DRIVER) into $::env(BUDGET_LOAD) fF written to $out"
