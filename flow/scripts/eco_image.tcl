# Picture of an ECO's nets

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(LAYOUT).def
set block [ord::get_db_block]

# Mark every net on a pin of a spare gate in use
# The picture shows one class of signal net alone, so these nets are given the
# analog class in this session, which nothing else in the partition has.
set nets {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match *_flop_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
if {![dict size $nets]} {
  error "image: no spare gate in use in $::env(LAYOUT).def"
}
dict for {name net} $nets {
  $net setSigType ANALOG
}
puts "image: [dict size $nets] nets on the spare gates in use"

# Show the SRAMs, the outline and those nets alone
set width [ord::dbu_to_microns [[$block getBBox] getDX]]
save_image -resolution [expr {$width / 440.0}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} -display_option {Nets/Reset false} -display_option {Nets/Scan false} \
  -display_option {{Nets/Tie off} false} -display_option {Nets/Analog true} \
  -display_option {{Misc/Scale bar} true} -display_option {{Instances/Physical/Welltap} false} $::env(IMAGE)
puts "image: wrote $::env(IMAGE)"
