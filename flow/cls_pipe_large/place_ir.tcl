# Static IR drop of the placed cls_pipe_large

fconfigure stdout -buffering line
foreach library $::env(IR_LIBS) {
  read_liberty $library
}
read_db $::env(IR_DB)
read_sdc $::env(IR_SDC)
source $::env(IR_RC)
estimate_parasitics -placement

# Read the workload's activity from a sign-off run
# Each line gives a pin's transitions per second and its duty, which are turned
# into transitions per cycle of clk. Pins that the run does not name take
# their activity by propagation.
set file [open $::env(IR_ACTIVITY)]
array set rates {}
while {[gets $file line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} {
    set rates([subst -nocommands -novariables $name]) [list $rate $duty]
  }
}
close $file
if {![info exists rates(clk)]} {
  error "place ir: no activity of clk in $::env(IR_ACTIVITY)"
}
set cycles_per_second [expr {[lindex $rates(clk) 0] / 2.0}]
set annotated 0
set pins [get_pins -hierarchical *]
foreach pin $pins {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists rates($name)]} {
    lassign $rates($name) rate duty
    set_power_activity -pins $pin -activity [expr {$rate / $cycles_per_second}] -duty $duty
    incr annotated
  }
}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {[info exists rates($name)]} {
    lassign $rates($name) rate duty
    set_power_activity -input_ports $port -activity [expr {$rate / $cycles_per_second}] -duty $duty
  }
}
puts "place ir: [array size rates] pins in the workload's activity, $annotated of [llength $pins] annotated, clk at\
  [format %.4f [expr {1e9 / $cycles_per_second}]] ns"
if {$annotated < 0.9 * [llength $pins]} {
  error "place ir: the activity names $annotated of [llength $pins] pins, so it is not of this netlist"
}
with_output_to_variable text { report_power }
if {![regexp -line {^Total +\S+ +\S+ +\S+ +(\S+)} $text -> total]} {
  error "place ir: no Total line in the power report"
}

# Add the limits' power to each SRAM
# Sign-off adds the stated power to what each SRAM's view gives, so the
# analysis takes both for every SRAM.
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram_*"]
if {[llength $srams] != 22} {
  error "place ir: [llength $srams] SRAMs, expected 22"
}
set added 0.0
foreach sram $srams {
  with_output_to_variable row { report_power -instances $sram }
  if {![regexp -line {^\s*\S+\s+\S+\s+\S+\s+(\S+)\s+\S+$} [lindex [split [string trim $row] \n] end] -> own]} {
    error "place ir: no power row for [get_full_name $sram]"
  }
  set power [expr {$own + $::env(IR_SRAM_MW) * 1e-3}]
  set_pdnsim_inst_power -inst [get_full_name $sram] -power $power
  set added [expr {$added + $::env(IR_SRAM_MW) * 1e-3}]
}
puts [format "place ir: %.2f mW of cells and SRAMs at the workload, and %.1f mW added to %d SRAMs" \
  [expr {$total * 1e3}] [expr {$added * 1e3}] [llength $srams]]

# Feed each rail over its M6 pins and solve it
# The partition's supply pins are its M6 straps, which the top joins from M7,
# so every M6 node of the rail is a source.
set voltage $::env(IR_VOLTS)
set over {}
foreach net {VDD VSS} {
  with_output_to_variable text {
    analyze_power_grid -net $net -source_type FULL -voltage_file $::env(IR_OUT)/$net.voltage.csv
  }
  puts $text
  if {![regexp -line {Worstcase IR drop\s*:\s*(\S+)} $text -> drop]} {
    error "place ir: no worst drop of $net in the analysis"
  }
  set share [expr {100 * $drop / $voltage}]
  puts [format "place ir: %s worst drop %.3f mV, %.3f%% of %.2f V, at most %.1f%%" \
    $net [expr {$drop * 1e3}] $share $voltage $::env(IR_LIMIT_PCT)]
  if {$share > $::env(IR_LIMIT_PCT)} {
    lappend over $net
  }
}
if {[llength $over]} {
  puts "place ir: FAIL, [join $over { and }] over the partition's share"
  exit 1
}
puts "place ir: PASS"
