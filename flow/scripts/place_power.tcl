# Power of the placed partition at the workload

fconfigure stdout -buffering line
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_db $::env(POWER_DB)
source $::env(POWER_SDC)
source $::env(POWER_RC)
estimate_parasitics -placement

# Read the workload's activity from a sign-off run
# Each line gives a pin's transitions per second and its duty. The rates are
# turned into transitions per cycle of clk, whose own rate gives the run's
# period, so that one run serves both grades.
set file [open $::env(POWER_ACTIVITY)]
array set rates {}
while {[gets $file line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} {
    set rates([subst -nocommands -novariables $name]) [list $rate $duty]
  }
}
close $file
if {![info exists rates(clk)]} {
  error "place power: no activity of clk in $::env(POWER_ACTIVITY)"
}
set cycles_per_second [expr {[lindex $rates(clk) 0] / 2.0}]
puts "place power: [array size rates] pins in the workload's activity, clk at [format %.4f [expr {1e9 / $cycles_per_second}]] ns"

# Annotate every pin and input port that the activity names
set annotated 0
set missing {}
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists rates($name)]} {
    lassign $rates($name) rate duty
    set_power_activity -pins $pin -activity [expr {$rate / $cycles_per_second}] -duty $duty
    incr annotated
  } elseif {[get_property $pin direction] eq "input"} {
    lappend missing $name
  }
}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {[info exists rates($name)]} {
    lassign $rates($name) rate duty
    set_power_activity -input_ports $port -activity [expr {$rate / $cycles_per_second}] -duty $duty
  }
}
puts "place power: $annotated pins annotated, [llength $missing] inputs left to propagation, [join [lrange $missing 0 4] { }]"

# Report the groups and add the SRAMs' stated power
# The SRAM's view charges its clock pin on every edge it sees, so the gated
# clock pins carry the saving. The limits add a fixed power to each SRAM.
with_output_to_variable text { report_power -digits 6 }
puts $text
set figures {}
foreach group {Sequential Combinational Clock Macro Total} {
  if {![regexp -line "^$group +(\\S+) +(\\S+) +(\\S+) +(\\S+)" $text -> internal switching leakage total]} {
    error "place power: no $group line in the power report"
  }
  dict set figures $group [expr {$total * 1e3}]
}
set srams [llength [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]]
set adder [expr {$srams * $::env(POWER_SRAM_MW)}]
puts [format "place power: %.3f mW with %d SRAMs at %.1f mW added; macros %.3f, sequential %.3f, combinational %.3f, clock %.3f mW" \
  [expr {[dict get $figures Total] + $adder}] $srams $::env(POWER_SRAM_MW) [dict get $figures Macro] \
  [dict get $figures Sequential] [dict get $figures Combinational] [dict get $figures Clock]]
