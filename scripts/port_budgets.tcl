# Partition budgets and the reference driver

fconfigure stdout -buffering line
set out $::env(BUDGET_OUT)

foreach library $::env(BUDGET_LIBS) {
  read_liberty $library
}

# Write the partition's budgets as the timer reads them
# scan_en is held by case analysis, as sign-off holds it.
if {$::env(BUDGET_JOB) eq "budgets"} {
  unset -nocomplain ::env(CLS_SCAN_EN_FREE)
  read_verilog $::env(BUDGET_PIPE_NETLIST)
  link_design cls_pipe
  source $::env(BUDGET_SDC)
  write_sdc -no_timestamp $out
  puts "budgets: [file tail $::env(BUDGET_SDC)] written to $out"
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
