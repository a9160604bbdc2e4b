# Top power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps for the top's own cells
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(TOP_M5_STRAP_PITCH) \
  -offset $::env(TOP_M5_STRAP_OFFSET)
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Add the upper straps over the whole die
# M8 and M9 carry VDD and VSS at a 5 um pitch each, so every 16 um bump pad
# covers at least three M9 straps of its rail.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.2 -spacing 1.3 -pitch 5.0 -offset 0.5
add_pdn_stripe -grid top -layer M9 -width 1.2 -spacing 1.3 -pitch 5.0 -offset 0.5

# Connect the layers
# The cut pitches keep V6 and V8 arrays at the spacing that the DRC deck asks for,
# wider than pdngen's default.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M6 supply pins from the M7 straps
# The halo stops the spine's M6 straps 1.5 um short of the partitions' east and
# west edges. Their pitch is out of step with the partitions' own straps, and
# a strap that ran up to the edge covered M6 signal pins there (23 shorts and
# 61 spacing faults at the west partitions in the first detailed route).
set partition [expr {[info exists ::env(PARTITION_CELL)] ? $::env(PARTITION_CELL) : "cls_pipe"}]
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition \
  -halo {1.5 0 1.5 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
