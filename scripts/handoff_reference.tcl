# Reference pin of the hand-off constraints

set out $::env(REFERENCE_OUT)
set corners {slow typical fast}
set clock_name clk

# Read every corner and the routed level
# The port budgets must count from one register at every corner, so the
# corners share one session, and one extraction serves them all, as at sign-off.
define_corners {*}$corners
foreach corner $corners {
  set libraries $::env(REFERENCE_LIBS_$corner)
  if {![llength $libraries]} {
    error "no Liberty files for the $corner corner"
  }
  foreach library $libraries {
    if {![file isfile $library]} {
      error "missing Liberty file $library"
    }
    read_liberty -corner $corner $library
  }
}
read_db $::env(REFERENCE_DB)
set block [ord::get_db_block]
puts "reference: [$block getName] from $::env(REFERENCE_DB)"
read_spef $::env(REFERENCE_SPEF)

# Read the flow's constraints with the tree built, as sign-off does
set ::clock_tree_built 1
read_sdc $::env(REFERENCE_SDC)
puts "reference: constraints $::env(REFERENCE_SDC) at $::env(CLS_GRADE)"

# Find the register nearest the mean clock arrival at every corner
set words [at_mean_arrival $clock_name]
if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
  error "the constraints give no reference pin for $clock_name, only '$words'"
}
set pin [lindex $words 3]
set name [get_full_name $pin]
set found [get_pins $name]
if {[llength $found] != 1 || [get_full_name [lindex $found 0]] ne $name} {
  error "get_pins {$name} finds [llength $found] pins, not the reference alone"
}

# Measure the pin's gap to the mean at each corner
# The arrival is midway between the early and late clock edges, as the mean is.
set file [open $out.tmp w]
puts $file "pin\t$name"
puts $file "clock\t$clock_name"
puts $file "corner\tmean_ps\tpin_ps\tgap_ps"
foreach corner $corners {
  set mean [mean_clock_arrival $clock_name $corner]
  with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
  set head "($clock_name ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "report_arrival gives no rising arrival of $clock_name at $name at $corner"
  }
  set arrival [expr {($early + $late) / 2}]
  set gap [expr {abs($arrival - $mean)}]
  puts $file [format "%s\t%.3f\t%.3f\t%.3f" $corner $mean $arrival $gap]
  puts [format "reference: %s at %s, %.3f ps against the mean %.3f ps, %.3f ps apart" $name $corner $arrival $mean $gap]
}
close $file
file rename -force $out.tmp $out
puts "reference: wrote $out"
