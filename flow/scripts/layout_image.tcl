# Picture of a placed layout

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
# Read the SRAMs that the layout holds, the 256x64 alone unless IMAGE_MACRO_LEFS names them
set macro_lefs [list $platform/lef/fakeram_256x64.lef]
if {[info exists ::env(IMAGE_MACRO_LEFS)]} {
  set macro_lefs $::env(IMAGE_MACRO_LEFS)
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(PLACED).def

# Show cells, SRAMs, pins and the reserved M6 bands, without the power grid and
# the tap cells. At 560 pixels a placed picture stays under 200 kB, and a
# routed one needs fewer.
set pixels [expr {[info exists ::env(IMAGE_PIXELS)] ? $::env(IMAGE_PIXELS) : 560}]
set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]

# Show the clock nets alone where asked, with the SRAMs and their clock gates
set nets {}
if {[info exists ::env(IMAGE_CLOCK_ONLY)]} {
  foreach kind {Signal Reset Scan {Tie off}} {
    lappend nets -display_option [list Nets/$kind false]
  }
}
save_image -resolution [expr {$width / double($pixels)}] {*}$nets \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Misc/Scale bar} true} -display_option {{Misc/Detailed view} true} \
  -display_option {{Instances/Physical/Welltap} false} $::env(IMAGE)
puts "image: wrote $::env(IMAGE)"
