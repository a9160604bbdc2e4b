# Power grid of the partition

# Read the SRAM grid, by default the one beside this script
if {[info exists ::env(SRAM_GRID)]} {
  source $::env(SRAM_GRID)
} else {
  source [file join [file dirname [info script]] grid.tcl]
}

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 straps
set m5_pitch [expr {[info exists ::env(PDN_M5_PITCH)] ? $::env(PDN_M5_PITCH) : 5.4}]
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.300

# M6 straps between the reserved bands, which carry no partition metal. Each pair
# of straps is 0.672 um wide and keeps 0.2 um from a band.
set strap_pair 0.672
set margin 0.2
set height [dict get [cls_pipe_grid] height]
set low 0.0
foreach band [concat [cls_pipe_m6_bands] [list [list $height $height]]] {
  set room [expr {[lindex $band 0] - $low - 2 * $margin - $strap_pair}]
  if {$room >= 0} {
    set count [expr {int(floor($room / 5.4)) + 1}]
    set offset [expr {$low + $margin + ($room - ($count - 1) * 5.4) / 2}]
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 \
      -offset [format %.3f $offset] -number_of_straps $count
  }
  set low [lindex $band 1]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs join the M5 straps from their M4 pins
set srams [expr {[info exists ::env(SRAM_MASTERS)] ? $::env(SRAM_MASTERS) : "fakeram_256x64"}]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $srams -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
