run,level,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,area um2,cells,notes
ermera_cls_place_1,ermera_cls,placement,-371.2,-20422.9,22.7,1,n/a,1591.5,10696,"SS functional mode with ideal clocks and the placed partition's views. Functional paths -6.8 ps at one endpoint (cfg_out_ready), all other failures are scan ports. Overflow counts global-route tracks. Not routed."
cls_pipe_synth_1,cls_pipe,synthesis,,,,,n/a,1021.1,6766,"Commit 57da7d2. Cells without the 22 SRAMs (15449.3 um2). LVT 32.5%, RVT 64.8%, SLVT 2.8%. cls_level kept whole."
cls_pipe_place_1,cls_pipe,placement,-49.6,-4287.1,11.3,30,n/a,1323.5,8347,"SS, ideal clocks, scan_en free. All 192 failing endpoints start at rst_n; paths from registers +31.9 ps. SLVT 18.1%. Cells without 5262 taps. Overflow counts global-route tracks. Not routed. Estimates: SRAM model typical only."
cls_pipe_place_2,cls_pipe,placement,65.2,0.0,11.3,7,n/a,1294,6767 synthesized,"Reset registered in the partition. SS, ideal clocks. Estimates: SRAM model typical only. Not routed."
ermera_cls_place_2,ermera_cls,placement,13.7,0.0,9.0,4,n/a,984,5971,"Scan ports false in functional mode; views of cls_pipe_place_2. Cells are synthesized. SS, ideal clocks. Not routed."
scan_1,ermera_cls,placement,12.2,0.0,9.3,1,n/a,1618.8,10921 placed,"Chains 64 to 71 stitched after global placement. Unstitched from the same netlist: +13.8 ps, hold +9.1 ps. SS, ideal clocks, views of the placed partition. Scan shift simulation passes at both levels. Not routed."
ermera_cls_place_3,ermera_cls,placement,13.7,0.0,9.2,4,n/a,n/a,n/a,"Reset synchronizer second stage stitched right behind its first. SS, ideal clocks, views of the placed partition. Not routed."
cls_pipe_route_1,cls_pipe,sign-off,28.5,0.0,9.0,0,0,1407.1,9266,"Routed, supply ECO, GDS and views. WNS at SS and hold at FF from sign-off run 4 (SIGNOFF PASS). Overflow counts gcell edges at the last global route. DRC counts router and deck violations. Estimates: SRAM model typical only."
ermera_cls_route_1,ermera_cls,partial sign-off,12.1,0.0,3.3,0,0 router (deck not run),1976.5,14255,"Views of the routed partition. Clock tree, routing, fill and GDS with the partitions merged. WNS at SS and hold at FF from the partial sign-off run (10 checks pass), timed by the partition views. Overflow counts gcell edges at the last global route. Port skew 22.4 ps at SS. drc, lvs, power and ir not run. Estimates: SRAM model typical only."
ermera_cls_signoff_1,ermera_cls,sign-off,12.1,0.0,3.3,0,114 (M4.S.2),1976.5,14255,"Whole run: 26 pass; FAIL crossings (listed since; passes alone), ir 4.661% VDD, drc 114 M4.S.2 inside partition copies, record (no row). LVS clean. Estimates: SRAM model typical only; partitions timed by their views."
cls_pipe_signoff_2,cls_pipe,sign-off,28.5,0.0,9.0,0,0,1407.1,9266,"Supply vias beside SRAM signal pins taken out by the ECO stage (54). SIGNOFF PASS. DRC on 66 of 330 windows. Abstract with supply pins on M6 only. Estimates: SRAM model typical only."
ermera_cls_route_2,ermera_cls,partial sign-off,n/a,n/a,n/a,0,0 router (deck not run),n/a,n/a,"Abstract with supply pins on M6 only; north pins kept off the M5 straps. IR check alone: 4.661% VDD at every partition (current drawn at the middle of each M6 pin); top cells at most 16.8 mV. Timing not judged."
ermera_cls_route_3,ermera_cls,sign-off,13.0,0.0,6.6,0,0,1926.5,14026,"Abstract M6 pins in pieces at the partition's M5 straps; top M5 pitch 5.4 um. Port skew 7.9 ps at SS. SLVT 13.6%. Figures from run ermera_cls_signoff_3. Estimates: SRAM model typical only; partitions timed by their views."
ermera_cls_signoff_2,ermera_cls,partial sign-off,n/a,n/a,n/a,0,n/a,1926.5,14026,"On ermera_cls_route_3. IR 0.567% VDD, 0.619% VSS; failed on pending rows that no longer failed; stopped during DRC."
ermera_cls_signoff_3,ermera_cls,sign-off,13.0,0.0,6.6,0,0,1926.5,14026,"Whole run with --record: SIGNOFF PASS, 29 checks. IR 0.567% VDD, 0.619% VSS. DRC on 628 of 3136 windows. Estimates: SRAM model typical only; partitions timed by their views."
cls_pipe_signoff_3,cls_pipe,sign-off,28.5,0.0,9.0,0,0,1407.1,9266,"Layout of cls_pipe_signoff_2; whole run again on the revised testbench. SIGNOFF PASS, record within 2%. Estimates: SRAM model typical only."
ermera_cls_route_4,ermera_cls,sign-off,12.6,0.0,7.1,0,0,2008.9,n/a,"Partition views with input max_transition 65/45/31.5 ps. Flow alone: setup -7.1 ps, hold -10.9 ps SS. Timing ECO stage on extracted wires in three rounds: setup +12.6 ps, hold +7.1 ps (sign-off slack check). Estimates: SRAM model typical only; partitions timed by their views."
ermera_cls_route_5,ermera_cls,partial sign-off,n/a,n/a,n/a,0,n/a,n/a,n/a,"Views also with an 18 fF output limit, ECO moving far delay cells into fences: new tree, port skew 50.4 ps against 41.7 ps at 52 port registers, 33 slew misses, setup -4.2 ps in the ECO's own figures. Taken back."
flat_timing_2,both,flat timing,16.1,0.0,8.0,n/a,n/a,n/a,n/a,"make flat-timing on ermera_cls_route_4 and cls_pipe_signoff_2: func setup +16.1 ps SS, hold +8.0 ps FF; shift +275.7 ps and +8.0 ps. Estimates: SRAM model typical only."
port_budgets_2,both,port budgets,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"make port-budgets on ermera_cls_route_4: every budget holds at all eight copies; worst input min +7.5 ps, load +3.7 fF, transition FF +9.2 ps."
ermera_cls_signoff_4,ermera_cls,partial sign-off,12.6,0.0,7.1,0,n/a,2008.6,n/a,"Whole run on ermera_cls_route_4 before the ECO's third round; stopped during DRC once port-budgets found the 0.2 fF load miss. All checks up to then passed."
ermera_cls_signoff_5,ermera_cls,sign-off,12.6,0.0,7.1,0,0,2008.9,15275,"Whole run with --record on ermera_cls_route_4 after the ECO: SIGNOFF PASS, 29 checks. Port skew 14.9 ps at SS, IR 0.630% VDD and 0.693% VSS, SLVT 13.2%. DRC on 628 of 3136 windows. Estimates: SRAM model typical only; partitions timed by their views."
make_signoff_1,both,sign-off,12.6,0.0,7.1,0,0,2008.9,15275,"make signoff from a fresh clone of a621545, 44 min: SIGNOFF PASS at both levels and every own script passes; layouts equal the signed-off runs. Estimates: SRAM model typical only."
flat_timing_3,both,flat timing,16.1,0.0,8.0,n/a,n/a,n/a,n/a,"make flat-timing on ermera_cls_route_4 with the kit's own libraries: clock gates' SE held at 0 in shift mode. Same figures and 51,871 endpoints as flat_timing_2."
port_budgets_3,both,port budgets,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"make port-budgets on ermera_cls_route_4 without library copies: figures identical to port_budgets_2."
cls_pipe_signoff_4,cls_pipe,sign-off,28.5,0.0,9.0,0,0,1407.1,9266,"Layout of cls_pipe_signoff_2; whole run on the testbench of the registered configuration channel, with the reset test added at this level. SIGNOFF PASS, 30 checks."
ermera_cls_route_6,ermera_cls,sign-off,13.0,0.0,9.1,1 (M3),0,2231.2,17630,"Registered configuration channel, response merge fenced north, scripted clock trunk with two-level balance. Flow alone: setup +18.8 ps SS, hold +1.2 ps FF; after the ECO +18.8/+9.4 (its extraction). WNS/hold from sign-off. Rebuilt from the clock stage after ermera_cls_signoff_6 with unbracketed delay-buffer names."
ermera_cls_signoff_6,ermera_cls,sign-off,13.1,0.0,9.1,1 (M3),0,2231.2,17630,"Whole run on the first build of route 6: 27 pass, DRC 628 of 3136 windows clean; FAIL parasitics, ERROR power and ir on 11 delay-buffer nets with bracketed instance names. Fixed in 27cf85d."
flat_timing_4,both,flat timing,11.5,0.0,9.4,n/a,n/a,n/a,n/a,"make flat-timing and make port-budgets on ermera_cls_route_6: func setup +11.5 ps SS (cfg_in_data into its port register), hold +9.4 ps FF, shift +248.0/+9.4; every partition budget held at all eight copies."
make_signoff_2,both,sign-off,13.0,0.0,9.1,1 (M3),0,2231.2,17630,"make signoff SIGNOFF_FLAGS=--record from a fresh clone of 18547b6, 52 min: SIGNOFF PASS at both levels, every own check passed; the last step (integration tables) failed on the trunk line's register count, fixed in 94892a1 and passed at 98768ba. Layouts equal route 6 and cls_pipe_signoff_2."
release_1,both,sign-off,13.0,0.0,9.1,1 (M3),0,2231.2,17630,"Release 1.0 from 98768ba: signoff run --release SIGNOFF PASS at both levels (cls_pipe 30, ermera_cls 31 checks). Extra DRC draws: cls_pipe seeds 4 and 5 clean; ermera_cls seeds 2 and 3 clean."
measure_1g3_1,both,sign-off timing,-51.1,-1989.0,9.1,n/a,n/a,n/a,n/a,"Release 1.0 layouts (make_signoff_2) timed at 769.2 ps by --only timing of cls_pipe_1g3 and ermera_cls_1g3: setup fails at SS at both levels, hold unchanged. WNS, TNS and hold are the top's (86 endpoints); partition -35.6 ps, TNS -836.3 ps (42 input and 39 output endpoints), hold +9.0 ps FF. Misses: north-zone inputs (cfg_in_data, OCV share 65.6 ps), row 3's station hops (-36.7 ps north, -26.6 ps south), one north-zone path (-6.2 ps); nothing inside the partition (worst +18.0 ps). Flat timing not in this record."
cls_pipe_route_2,cls_pipe,partial sign-off,37.8,0.0,4.4,n/a,n/a,1388.5,9044,"Built at 769.2 ps: SLVT clock tree (port registers 174.7 ps SS, 103.3 ps FF, from 219.8 and 121.7), station budgets 470/380 ps with 30 ps minimum on station inputs, SRAM clock buffers kept 3 um inside the core edges, 224 spare cells. WNS at 769.2 ps; +101.9 ps at 833.3 ps. IR 0.457% at 1.3 GHz power. Timing group and power/ir only. Estimates: SRAM model typical only."
ermera_cls_route_7,ermera_cls,partial sign-off,16.6,0.0,8.7,n/a,n/a,2256.0,16912,"Built at 769.2 ps on cls_pipe_route_2's views: SLVT trunk and branches, port registers 417.6 ps SS and 266.0 ps FF (from 495.7 and 301.1), 644 + 161 hold buffers, 352 spare cells, SLVT 20.9%. WNS at 769.2 ps; +80.7 ps at 833.3 ps. Flat +17.2/+3.8 ps at 769.2 ps, +81.3/+3.8 at 833.3 ps; budgets held at both. Timing group only. Estimates: SRAM model typical only; partitions timed by their views."
make_signoff_3,both,sign-off,16.6,0.0,4.4,n/a,0,2256.0,16912,"make signoff SIGNOFF_FLAGS=--record from a fresh clone of 94964e4, 71 min: SIGNOFF PASS for cls_pipe, ermera_cls, cls_pipe_1g3 and ermera_cls_1g3; every own check passed at both grades; the integration tables failed on a spare gate's open output, fixed in 2d1e74f and passed at d695dff. WNS is the top's at 769.2 ps and hold the partition's. Layouts equal cls_pipe_route_2 and ermera_cls_route_7. Estimates: SRAM model typical only."
release_2,both,sign-off,16.6,0.0,4.4,n/a,0,2256.0,16912,"Release 1.1 from d695dff: signoff run --release SIGNOFF PASS in all four configurations (cls_pipe and cls_pipe_1g3 30 checks, ermera_cls and ermera_cls_1g3 31). Layouts of make_signoff_3."
ir_trace_1,ermera_cls,power and IR,,,,n/a,n/a,n/a,n/a,"Release 1.0 layouts (make_signoff_2) run again with --only power,ir from 98768ba: 990.7 mW, 0.606% VDD and 0.659% VSS, equal to the release figures. Compared with make_signoff_3's 1.2 GHz run by scripts/ir_hotspots.py: the rise to 0.733% and 0.820% lies where the reserved M6 bands cross the spine at rows 3 and 1, from more current there (row 3: 525.2 -> 679.2 uW within 12.5 um: resized SLVT station flip-flops, flip-flops placed into the band, SLVT clock buffers); the grid is the same. No fix run. Estimates: SRAM model typical only."
drc_draws_1,both,DRC,,,,n/a,0,n/a,n/a,"Extra DRC draws on the release 1.1 layouts: cls_pipe seeds 6 to 9, ermera_cls seed 4, all clean. About 135 of the partition's 330 windows and 960 of the top's 3,136 covered with the default draw (counted by window centre)."
make_signoff_4,both,sign-off,16.6,0.0,4.4,n/a,0,2256.0,16912,"make signoff SIGNOFF_FLAGS=--record from a fresh clone of 472f38c with the locked files beside it, 71 min: SIGNOFF PASS for cls_pipe, ermera_cls, cls_pipe_1g3 and ermera_cls_1g3, lock passing in all four; every own check passed. Figures and layouts equal make_signoff_3 (runs/signoff.csv unchanged). Worst paths split by scripts/path_split.py. Bus plan and integration tables written again at 17a79a5 with the runs named. Estimates: SRAM model typical only."
flat_timing_5,both,flat timing,17.2,0.0,3.8,n/a,n/a,n/a,n/a,"make flat-timing port-budgets on the layouts of make_signoff_4 with scan_en timed at the end of each shift session: setup +4031.6 ps at SS, hold +75.6 ps at FF, 19535 of 19535 scan enable pins timed, at both grades. Other figures unchanged (WNS and hold are func at 1g3). Budgets pass at both grades."
make_signoff_5,both,sign-off,16.6,0.0,4.4,n/a,0,2256.0,16912,"make signoff SIGNOFF_FLAGS=--record from a fresh clone of f22a10d with the locked files beside it, 71 min: SIGNOFF PASS in all four configurations, every own check passed, scan_en timed in the flat shift sessions (+4031.6/+75.6 ps). Layouts, views and figures equal make_signoff_4. Estimates: SRAM model typical only."
cls_pipe_eco1_1,cls_pipe,ECO route and final,36.2,0.0,4.0,n/a,0,1388.5,9044,"ECO 1 on the rebuilt release 1.1 partition (make eco-cls_pipe): 14 spare gates in spare_channel_1_0 and spare_channel_2_0, 34 nets routed again on M2-M5, router 0 violations, V5 and M6 unchanged. WNS and hold at 769.2 ps on extracted wires (make eco-timing); worst path through the new gates +88.8 ps (+248.6 through the hits before). Four tries on the routing, recorded. Estimates: SRAM model typical only."
make_signoff_6,both,sign-off,16.6,0.0,4.4,n/a,0,2256.0,16912,"make signoff SIGNOFF_FLAGS=--record from a fresh clone of 947aaee with the locked files beside it, 172 min: release 1.1 rebuilt with its released sha256 and ECO 1 applied; SIGNOFF PASS in all eight configurations (released and _eco1 at both grades), lock passing in each; every own check passed on both sets of layouts. Release 1.2 figures: partition +37.7/+4.6 ps, top +16.6/+8.7, flat +17.2/+4.0 at 769.2 ps (WNS and hold here are release 1.1's at 1g3). Frozen: 0 cells added, removed, moved or resized, 34 nets rerouted. Estimates: SRAM model typical only."
release_3,both,release,16.6,0.0,4.6,n/a,0,2256.0,16912,"Release 1.2 cut from 7755476 in the make_signoff_6 checkout: signoff run --release SIGNOFF PASS for cls_pipe_eco1, cls_pipe_eco1_1g3 (31 passed each), ermera_cls_eco1 and ermera_cls_eco1_1g3 (32 passed each); release 1.1's cls_pipe, cls_pipe_1g3 (30 passed each), ermera_cls and ermera_cls_1g3 (31 passed each) in the same checkout and build at d5037c6, which adds only documents. WNS and hold are release 1.2's at 1g3. Estimates: SRAM model typical only."
mutant_draws_1,both,mutants,,,,n/a,n/a,n/a,n/a,"Seeded draws of the mutants check: cls_pipe and cls_pipe_eco1 seeds 2 to 7, ermera_cls and ermera_cls_eco1 seeds 2 and 3. Seven survivors that a test can see: six caught by release 1.2's test=rows and the last part of its test=stall, one only by the port check of make bench-eco1-ports, outside the sign-off mutants check; the locked testbench still misses them (tb/pending). Twelve others no port shows, by reading of the RTL."
drc_draws_2,cls_pipe,DRC,,,,n/a,0,n/a,n/a,"Six extra DRC draws (seeds 10 to 15) on the ECO partition of make_signoff_6, all clean. With the default draw they judge 580.8 of the ECO's 652.6 um of new wire (upper estimate by clip boxes) and all 34 rerouted nets; the default draw alone 345.3 um and 32 nets."
make_signoff_7,both,sign-off,16.6,0.0,4.4,n/a,0,2256.0,16912,"make signoff SIGNOFF_FLAGS=--record from a fresh clone of d955c58 (release 1.2's testbench patch with test=rows, the last part of test=stall and make bench-eco1-ports; tb/pending rows) with the locked files beside it, 138 min: SIGNOFF PASS in all eight configurations, lock passing in each; every own check passed; release 1.1's sha256 and every figure equal make_signoff_6, runs/signoff.csv unchanged. Estimates: SRAM model typical only."
power_measure_1,both,power breakdown,,,,n/a,n/a,n/a,n/a,"make power-breakdown POWER_BUILD=(build of make_signoff_7) POWER_SUFFIX=_eco1 on release 1.2's four sign-off runs of make_signoff_7, before any release 2.0 change. Partition 122.559/128.860 mW at 1g2/1g3: SRAMs 118.079/124.008 (clock pins 71.044/76.957, 3.229/3.498 each; 2 mW adder 44.000; rest 3.034/3.051), logic with clock tree 4.480/4.852. Top own logic 12.043/13.038, block 992.515/1043.918 = 8 x partition run (u_pipe0's activity) + own logic. Every SRAM clocked in 100% of cycles; enables 6.2% to 21.2%, level sums 39.3% (level 0) to 15.5% (level 9), tables 15.1%/14.7%. Workload +test=workload +seed=1, whole run, 40208 cycles at both grades. Estimates: SRAM model typical only."
mutants_gated_1,both,mutants,,,,n/a,n/a,n/a,n/a,"Mutants check on the gated RTL of 0c8010e with the locked testbench, -j 4: cls_pipe default draw 29/30 and 20/20, seeds 2 to 7 from 28/30 to 30/30 and from 17/20 to 20/20; ermera_cls default 30/30 and 20/20, seed 2 30/30 and 20/20, seed 3 27/30 and 19/20. Every survivor is one of mutant_draws_1 and none changes only power. The check sets power-only mutants aside: four SRAM gates held open, which make bench-gates catches on hand-made copies, and nine that enable an SRAM for reads that nothing uses, which no check sees (tb/pending). The mutants of the release 1.1 rows are caught by test=rows and test=stall, and control mutant 109 only by make bench-ports."
release_rebuild_1,both,layout,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"make gds-ermera_cls-eco1 synth-cls_pipe-eco1 in a fresh clone of release 1.2's commit 7755476 with an empty build folder and HOME, 3 min 42 s: release 1.1's partition and top and the ECO 1 partition came out with their released DEF, netlist and SPEF sha256. No sign-off ran; signoff lock there fails (release 2.0's lock)."
cls_pipe_route_3,cls_pipe,sign-off timing,28.6,0.0,4.8,n/a,n/a,1406.4,9174,"Release 2.0 partition: outline held at release 1.1's 217.935 x 145.297 um, each SRAM's gate sized to ICGx8DC SLVT beside its clock pin and hung in a leaf buffer's place; SRAM clocks -17.1 to +10.4 ps from the register mean at SS (two earlier builds +28 to +50 ps, and registers' latest 229.7 ps). Scan outputs buffered after port_buffers failed scan_out[7]. WNS and hold at 769.2 ps. Estimates: SRAM model typical only."
cls_pipe_signoff_5,cls_pipe,sign-off,28.6,0.0,4.8,n/a,0,1406.4,9174,"Whole run of cls_pipe_1g3.toml on cls_pipe_route_3: 28 passed; failed rebuilt (views of release 1.1 still committed) and record (power 61.3 mW against 128.85, wire 214,310 um). IR 0.482% VDD, 0.405% VSS. Mutants 29/30 and 20/20. Estimates: SRAM model typical only."
ermera_cls_route_8,ermera_cls,sign-off,16.5,0.0,9.0,n/a,0,2227.0,16911,"Top rebuilt on cls_pipe_route_3's views: 83 delay buffers in the trunk balance, port registers 430.2 ps at SS (417.4 before). ECO round 3 left -75.2 ps on row 3's key hop (hold cell behind a slew buffer); a fourth round of setup repair gave +16.0 ps (ECO extraction). Flat +16.4/+9.3 ps at 769.2 ps. Estimates: SRAM model typical only; partitions timed by their views."
ermera_cls_signoff_7,ermera_cls,sign-off,16.5,0.0,9.0,n/a,0,2227.0,16911,"Whole run of ermera_cls_1g3.toml on ermera_cls_route_8 with cls_pipe_signoff_5: 28 passed, DRC on 628 of 3136 windows clean; failed rebuilt, levels (partition run FAIL) and record (503.3 mW against 1,043.8). IR 0.648% VDD, 0.608% VSS. Estimates: SRAM model typical only."
power_place_1,cls_pipe,power at placement,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"make place-power on cls_pipe_route_3's placement with the workload activity of cls_pipe_signoff_5: 58.975 mW at 1g2, 59.986 mW at 1g3; release 1.1's placement (release_rebuild_1) with release 1.2's activity (make_signoff_7): 120.983 and 127.161 mW. No clock tree at placement. Estimates: SRAM model typical only."
make_signoff_8,both,sign-off,16.3,0.0,4.8,n/a,0,2263.4,17535,"make signoff SIGNOFF_FLAGS=--record from a fresh clone of 61426a1 with the locked files beside it and an empty HOME, 80 min: SIGNOFF PASS in cls_pipe, cls_pipe_1g3, ermera_cls and ermera_cls_1g3, lock and power goals met in each (60.2, 61.3, 493.5, 503.4 mW); every own check passed. WNS is the top's at 769.2 ps and hold the partition's; flat +12.0/+9.3 ps; SRAM gate enables +157.3/+97.3 ps. Estimates: SRAM model typical only."
power_measure_2,both,power breakdown,,,,n/a,n/a,n/a,n/a,"make power-breakdown on the four runs of make_signoff_8: partition 60.189/61.299 mW at 1g2/1g3 (SRAM clock pins 9.047/9.800 against 71.044/76.957, SRAM adder 44.0, gates 0.139/0.150), block 493.500/503.370 (top's own 11.987/12.978). Workload 40,208 cycles, every pin annotated. Estimates: SRAM model typical only."
release_4,both,release,16.3,0.0,4.8,n/a,0,2263.4,17535,"Release 2.0 cut from 28afcf0 in the make_signoff_8 checkout: signoff run --release SIGNOFF PASS for cls_pipe, cls_pipe_1g3 (30 passed each), ermera_cls and ermera_cls_1g3 (31 passed each), lock, goals (power) and record passing in each. A first start stopped on a full disk and is not recorded. Estimates: SRAM model typical only."
release_rebuild_2,both,layout,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"Commit cd0334d in a clean clone with an empty HOME: make release-netlists PASS (both netlists equal release 2.0's) and make views-cls_pipe final-ermera_cls in 242 s with release 2.0's DEF, netlist and SPEF sha256 at both levels (9d5178ca1302, 43835ae673d2, a5491d4e583e; 61029252514b, 073de1087ced, 53c4dda87e71). No sign-off ran."
cls_pipe_large_place_1,cls_pipe_large,placement,43.5,0.0,10.7,36,n/a,1793.5,12151,"Derivative partition at 833.3 ps, SS functional mode, ideal clocks, scan and clock gates in: synthesis 8,751 cells and 1,323.5 um2; outline 298.08 x 198.72 um at 52%; four M6 bands of 16.576 um; M5 straps at 2.7 um; IR 0.261% VDD and 0.257% VSS at 57.8 mW against the 0.5% share; overflow counts global-route tracks (all on M6 in the bands); SLVT 10.2%; equivalence passed; early sign-off PARTIAL with every early check passed. Not routed. Estimates: SRAM model typical only."
ermera_cls_large_place_1,ermera_cls_large,placement,75.6,0.0,20.7,8,n/a,2122.7,15196,"Derivative top at 833.3 ps with the placed partition's views, SS functional mode, ideal clocks: synthesis 6,613 cells; die 646.596 x 851.040 um, channels 5.184 um; key and result hops to row 3 +115.6 and +127.0 ps, so latency stays 27; SLVT 20.4%; equivalence passed; early sign-off PARTIAL with every early check passed. Not routed. Estimates: SRAM model typical only."
make_signoff_9,both,sign-off,16.3,0.0,4.8,n/a,0,2263.4,17535,"make signoff from a fresh clone of fa721e2 (release 2.0 from the parameterized RTL) with the locked files beside it and an empty HOME, 78 min: SIGNOFF PASS in cls_pipe, cls_pipe_1g3, ermera_cls and ermera_cls_1g3 with release 2.0's layouts byte for byte and make_signoff_8's figures (60.2, 61.3, 493.5, 503.4 mW); every own check passed, the derivative's bound checks included. Estimates: SRAM model typical only."
cls_pipe_large_route_1,cls_pipe_large,sign-off,38.1,0.0,0.4,0,2,1902.7,13229,"Derivative partition of cls_pipe_large_place_1 to GDS at commit 9c2132f: global route cleared the placement's 36 tracks of overflow; detailed route left two violations (a V5 cut spacing of a write-data jog under the fourth band, and the range table's lowest pin against the abutted exact table), which routing them again did not clear. SIGNOFF FAIL: routing and record; every other check passed, IR 0.195%/0.212%, 59.37 mW. Estimates: SRAM model typical only."
cls_pipe_large_route_2,cls_pipe_large,sign-off (slack electrical routing drc ir lvs),-8.9,-8.9,-7.2,0,0,n/a,n/a,"Ten M4 tracks between the tables: no router violation, but level 7's SRAM to read-back group 2 missed setup by 8.9 ps, a scan input missed hold by 7.2 ps at FF and nine slews were over; a timing ECO cleared hold and ended at -23.5 ps of setup in its own extraction, wider margins at -28.5 ps. Estimates: SRAM model typical only."
cls_pipe_large_route_3,cls_pipe_large,sign-off,31.0,0.0,11.5,0,0,1891.4,13236,"Read-back groups by column (commit 14b5762), table gap, timing ECO and route repair: synthesis 8,748 cells; SIGNOFF PASS (27 passed), recorded; setup +31.0 ps, hold +11.5 ps at FF, port skew 14.4 ps, IR 0.150%/0.180%, 59.43 mW, SLVT 9.7%. Estimates: SRAM model typical only."
ermera_cls_large_route_1,ermera_cls_large,layout,82.6,0.0,8.1,1,0,2557.6,17715,"Derivative top on the views of cls_pipe_large_route_1, to GDS at commit d3265d9: trunk balance allowance made a setting; ECO's own extraction +82.6/+8.1 ps; 45 partition outputs buffered at the 17 fF bound; not signed off, since its partition was laid out again. Flat timing in run flat_timing_large_1. Estimates: SRAM model typical only."
ermera_cls_large_route_2,ermera_cls_large,sign-off (stopped after mutants),-3.2,-3.2,9.5,1,0,2508.8,18323,"On the views of cls_pipe_large_route_3: ECO ended at +7.9 ps, sign-off read -3.2 ps on row 3's result hop to the north zone, flat timing +8.0 ps; every other check up to mutants passed; run stopped. Estimates: SRAM model typical only."
ermera_cls_large_route_3,ermera_cls_large,sign-off,7.3,0.0,9.5,1,0,2508.8,18323,"ECO's last setup round with 20 ps margin (commit 624ac6a): +19.3 ps in its own extraction; SIGNOFF FAIL on levels alone, because the partition's report was copied from cls_pipe_large_route_3 and the GDS of this build differs in its date fields; setup +7.3 ps, hold +9.5 ps, port skew 17.8/26.1 ps, IR 0.734%/0.623%, top's own 13.36 mW, SLVT 23.6%, goals met; recorded. Flat timing +15.3/+9.6 ps and budgets at all eight copies in run flat_timing_large_2. Estimates: SRAM model typical only."
make_signoff_10,all,sign-off,7.3,0.0,4.8,n/a,0,n/a,n/a,"make signoff from a fresh clone of a050e42 (release 2.0, then the derivative), empty HOME, locked files beside, 9,384 s: SIGNOFF PASS in cls_pipe, cls_pipe_1g3, ermera_cls and ermera_cls_1g3 with release 2.0's sha256 and figures, every own check of release 2.0 passed; SIGNOFF PASS in cls_pipe_large; ermera_cls_large SIGNOFF FAIL on the record check alone (power 488.76 mW against 13.355 recorded from route 3, whose levels check had failed), row written again by signoff --only levels,power --record; every own check of the derivative passed. WNS and hold are the derivative top's and release 2.0's partition's. A first start stopped on a full disk and is not recorded. Estimates: SRAM model typical only."
ermera_cls_route_9,ermera_cls,sign-off,4.4,0.0,9.0,1,0,2222.4,17476,"Release 2.1's top with the repaired configuration decoder (commits 6cc7d60 and 4cb9553) on release 2.0's partition: second pass -5.3 ps on row 3's result hop at 769.2 ps, so the ECO's last round keeps 20 ps (a3dc841); +4.4 ps on a configuration input behind three hold buffers, hold +9.0 ps; the clock wire setting dropped with the DEF unchanged (543f7dfbf0b0). WNS and hold at 769.2 ps, sign-off in run make_signoff_11. Estimates: SRAM model typical only."
ermera_cls_large_route_4,ermera_cls_large,sign-off,33.4,0.0,10.0,3,0,2552.3,17767,"Derivative top with the repaired decoder: 26.3% SLVT after the repairs, 20.0% after the ECO's SLVT step (1,116 cells to RVT, commit 2d0094b); setup +43.5 ps before the step and +33.4 ps after it, hold +10.0 ps. Sign-off in run make_signoff_11. Estimates: SRAM model typical only."
make_signoff_11,all,sign-off,4.4,0.0,4.8,n/a,0,n/a,n/a,"make signoff SIGNOFF_FLAGS=--record in a fresh clone of 50b541b, empty HOME, locked files beside, 10,736 s: SIGNOFF PASS in cls_pipe, cls_pipe_1g3, ermera_cls, ermera_cls_1g3, cls_pipe_large and ermera_cls_large, every own check of both designs passed, the four-state run of both tops among them. WNS is release 2.1's top at 769.2 ps, hold the partition's. Estimates: SRAM model typical only."
bench_responses_1,ermera_cls,RTL simulation,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"New runs alternate, follow and packet fail on the decoder of dd795b2 at both tops (refused beat not offered again in the next cycle; status word 4444444400000000 for 4444444300010000) and pass on 4cb9553; eight decoder faults and the runs that catch them; sign-off's bench, mutants and coverage 30/30, 20/20 and 100% (release top), 30/30, 19/20 and 100% (derivative)."
fourstate_1,ermera_cls,RTL simulation,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"Four-state run with the control output check bound into both tops and every partition: 9 of 9 summaries pass on 4cb9553 at both tops; a decoder register and a partition register without reset each fail it."
handoff_sdc_1,ermera_cls,hand-off,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"Constraint views name their port delays' reference pin and source no file; release 2.0's committed view stops at its source line with the helper hidden, the new views pass; top pin 4.3, 2.9, 2.2 ps from the mean at SS, TT, FF."
release_5,all,release,4.4,0.0,4.8,n/a,0,n/a,n/a,"Release 2.1 cut from 4ad40d7 and release 3.0 from 6ba580d: signoff run --release on the build of make_signoff_11, each in a fresh clone with the locked files beside, SIGNOFF PASS in cls_pipe, cls_pipe_1g3, ermera_cls, ermera_cls_1g3, cls_pipe_large and ermera_cls_large, record checks passing against the recorded rows. Estimates: SRAM model typical only."
model_responses_1,ermera_cls,model self-test,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"Reference model's cfg_out offers, status read word and own packet word brought to the interface specification at 48152e6: self-test 120 passed; release 2.0's output step fails 5 of the 120; lookup vectors unchanged."
