# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
file mkdir $out

# Read the slow corner, LVT first so that flip-flops come from it
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach kind {SEQ AO INVBUF OA SIMPLE} {
    lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_SS_nldm_*.lib*]
  }
}
lappend libraries {*}$::env(SYNTH_MACRO_LIBS)
foreach library $libraries {
  puts "synth: reading $library"
  read_liberty $library
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(SYNTH_MACRO_LEFS) {
  read_lef -library $lef
}

# Bar the cells that the layout flow bars, and DFFHQx4, which has no scan twin.
# Flip-flops come from LVT alone
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# Keep every register of the text, with its polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count $::env(SYNTH_THREADS)

# Keep the named modules whole, so that no gate joins the logic of two of them.
# The netlist is still written flat, with their paths in the cell names.
foreach module $::env(SYNTH_KEEP_MODULES) {
  set_keep_hierarchy $module
}

# Read the design
set rtl_options [list -top $top]
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) {
    lappend rtl_options -define $define
  }
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build the netlist
synthesize -stages $out/stages -removed $out/removed.txt
write_netlist -flat -paths $out/$top.v

# Record cells, area and the worst paths
report_results > $out/results.txt
report_cell_usage -flat > $out/stat.txt
report_estimate -path_count 4 > $out/estimate.txt
puts "synth: wrote $out/$top.v"
