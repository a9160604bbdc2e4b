# Ermera-CLS

Ermera-CLS is the ingress VLAN tag classifier of a 64-port 100GbE broadband aggregation switch,
built in ASAP7 for a 1.2 GHz clock, with a 1.3 GHz speed grade on the same layout. Eight copies of
one hardened partition, `cls_pipe`, each classify one pipe of eight ports at one 40-bit key per
cycle, 9.6 G lookups/s in all at 1.2 GHz and 10.4 G at 1.3 GHz. A key walks a ten-level multibit
trie with a 4-bit stride, one level per pair of 256x64 SRAMs, and a priority merge chooses between
the exact hit, the deepest range hit and the port default. The top level, `ermera_cls`, stacks the
partitions in four mirrored rows along a central spine and holds the key and result port
registers, the row stations, the clock trunk and the in-band configuration decoder.

<img src="doc/images/ermera_cls_routed.png" width="260" alt="Routed top level with the eight partitions">
<img src="doc/images/cls_pipe_eco1.png" width="300" alt="The nets of ECO 1 in the partition's SRAM channel">

Release 1.2 changes one rule of the merge: an action entry of priority 0 gives no hit, so one
write withdraws a range rule however many leaves name it (interface specification, Action tables
and merge). It is ECO 1, made in metal alone on release 1.1's layouts with 14 spare gates of the
partition (right: the 34 nets routed again, drawn by `make image-eco-cls_pipe`). No cell is added,
removed, moved or resized, M1 to M5 and V1 to V4 of the partition change, and the top's own
layout is release 1.1's. Release 1.1's RTL, testbench and scripts stay as released, and `make`
rebuilds its databases bit for bit; release 1.2's changes are patches in [eco/](eco/) that make
applies to a copy.

**Closed:** both levels are signed off at both speed grades for release 1.1 and release 1.2. In a
clean checkout of commit `d955c58`, `make signoff SIGNOFF_FLAGS=--record` (run
[make_signoff_7](runs/make_signoff_7.rst), as run `make_signoff_6` did at `947aaee`) rebuilt release 1.1's databases with their released sha256, applied ECO 1, and gave `SIGNOFF PASS`
in all eight configurations (`cls_pipe`, `ermera_cls` and their `_1g3`, `_eco1` and `_eco1_1g3`
twins), with the lock check passing in each, and every own check passed on both sets of layouts:
flat timing of both levels at both clocks and in both modes, the port budgets at all eight copies,
the IR sums, every instance's latency in RTL and netlist simulation, the scan shift through every
chain, the bus plan, the hand-off views' read-back checks and the floorplan, spare and threshold
checks. Release 1.2 is cut from commit `7755476`: in the checkout and build of run
`make_signoff_6`, `signoff run --release` gave `SIGNOFF PASS` in all eight configurations, release 1.2's four at
`7755476` and release 1.1's four at `d5037c6`, which adds only documents (run `release_3`).
Since the cut, release 1.2's testbench patch has gained the run `test=rows`, a last part of
`test=stall` and a port check of the partition (run `mutant_draws_1`); the layouts, views and
figures are unchanged. Release 1.1 (commit `d695dff`) stays as released.
**Open:** no target of the specification and no check of the project is missed. Seeded draws of
the mutants check found mutants that the locked testbench of release 1.1 leaves alive. Release
1.2's testbench patch catches them, one only in a port check outside the sign-off command's
mutants check. The three rows stand in [tb/pending](tb/pending). Paths through the SRAMs, power and
IR rest on the SRAM's typical-only view, and the DRC deck judges a sample of windows at each level
(see Known weaknesses).

## Targets and results

Each release has one layout of each level, built against the 1.3 GHz constraints and signed off
at both clocks, and release 1.2's partition is release 1.1's with ECO 1 in its metal. The table gives release 1.2's figures, on the ECO layouts, from run `make_signoff_6`, `make
signoff` in a clean checkout of commit `947aaee`, which also rebuilt release 1.1 and signed it off
with the figures of run `make_signoff_5`; run `make_signoff_7` at `d955c58` gave every figure
again. Paths through the SRAMs, power and IR rest on the SRAM's
typical-only view, so they are estimates.

| Target | Specification | 1.2 GHz grade (833.3 ps) | 1.3 GHz grade (769.2 ps) |
| --- | --- | --- | --- |
| Setup at SS, 0.63 V, 100 C, 5% OCV | met | partition +101.8 ps, top +80.7 ps, flat +81.3 ps | partition +37.7 ps, top +16.6 ps, flat +17.2 ps |
| Hold at FF | met | partition +4.6 ps, top +8.7 ps, flat +4.0 ps | partition +4.6 ps, top +8.7 ps, flat +4.0 ps |
| Shift mode, setup and hold | met | flat +337.0 ps, +4.0 ps | flat +272.9 ps, +4.0 ps |
| Paths through ECO 1's gates, setup at SS and hold at FF | met | +152.9 ps, +119.5 ps | +88.8 ps, +119.5 ps |
| Key, result and configuration port delays | 330, 415, 455 ps | met (sign-off slack and sdc checks) | met |
| Partition port budgets, all eight copies | 470 ps in, 380 ps out, 30 ps least in, -40 ps least out | held; worst margins +29.0 ps (input max), +12.1 ps (input min), +94.6 ps (output max), +33.0 ps (output min), +2.9 fF (load) | held; worst margins the same, within 0.1 ps |
| Port register skew | within sign-off's bound (5% of the period) | partition 8.2 ps, top 35.3 ps (bound 41.7) | partition 8.2 ps, top 35.3 ps (bound 38.5) |
| Clock insertion, `clk` pin to the port registers | reported | 417.4 ps mean at SS in sign-off, as in release 1.1 | the same layout |
| SLVT share | at most 25% of cells | partition 7.7%, top 20.9% | the same layout |
| Static IR drop, SRAM at 2 mW | 3% per rail over both levels | partition 0.435%, top 0.736% (VDD) and 0.822% (VSS), sum 1.17% (VDD), 1.25% (VSS) | partition 0.457%, top 0.794% (VDD) and 0.884% (VSS), sum 1.25% (VDD), 1.33% (VSS) |
| Power at the workload | reported | partition 122.6 mW, top 992.5 mW | partition 128.9 mW, top 1,043.9 mW |
| Lookups per cycle | 8 | 8.000 (testbench workload) | 8.000 |
| Latency | at most 30 cycles, equal for all | 27 on every instance, RTL and netlist | 27 on every instance, RTL and netlist |
| Metal-only change | no cell added, removed, moved or resized | none at either level; 34 nets of the partition routed again, M1 to M5 and V1 to V4 changed, V5 and M6 kept; the top's layout unchanged | the same layout |
| Partition outline | 3:2, short side on the spine, 52% start; at most 31,700 um2 | 217.96 x 145.32 um (31,665 um2) | the same layout |
| Top outline | channels at most 10 um; at most 317,100 um2 | 486.4 x 636.9 um (309,789 um2), channels 5.04 um | the same layout |
| M6 free over each partition | a third of the tracks | bands kept free edge to edge | the same layout |
| Cells, as placed | estimates: 22,000 per partition, 14,000 at the top | 9,044 and 16,912 without taps, spares included | the same layout |
| Spare cells | a few percent of each level's cells | 224 in the partition (2.5%), 14 of them in use by ECO 1; 352 at the top (2.1%) | the same layout |
| SRAMs | 176 | 22 per partition, 176 | the same layout |
| DRC and LVS | clean | clean at both levels | clean at both levels |

The cell counts are smaller than the estimates because the logic around the SRAMs is smaller
than estimated; the plan (Size and level count) keeps ten levels and adds no logic to reach a
size.

## Changes in release 1.2

- **Merge.** An action entry of either table with priority 0 gives no hit, and the lookup is
  merged as if that table had missed. Software that wrote priority 0 to entries in use must move
  them to priorities 1 to 255. Ports, latency, read-back and the other rules are unchanged.
- **Layout.** ECO 1 takes a NAND2, NAND2, AOI21, AOI22, NOR2, NOR2 and AO22 from the spare
  clusters `spare_channel_1_0` (exact table) and `spare_channel_2_0` (range table) of the
  partition, and routes the 34 nets on their pins again on M2 to M5 (plan, ECO 1; run
  [cls_pipe_eco1_1](runs/cls_pipe_eco1_1.rst)). The worst path through the new gates keeps
  +88.8 ps at 769.2 ps, and the partition's worst setup and hold move by 0.2 ps at most.
- **Views.** The partition's GDS, netlist, SPEF and Liberty views, and the block's GDS and Liberty
  views, are new and stand in `eco1` folders beside release 1.1's. The abstracts, the constraints
  and the block's netlist and SPEF are release 1.1's files: the partition's abstract built from
  the ECO equals release 1.1's (sha256 `871ca608dc8f`).
- **Sign-off.** Four configurations of their own, `cls_pipe_eco1`, `cls_pipe_eco1_1g3`,
  `ermera_cls_eco1` and `ermera_cls_eco1_1g3`, include the locked limits of their grade and add a
  frozen table against release 1.1's routed databases, with goals of no cell added, removed,
  moved or resized.

## Changes in release 1.1, from release 1.0

- **Clock insertion.** Both levels' clock trees are now built from SLVT buffers. The mean
  insertion from the `clk` pin to the port registers fell from about 495 ps to 417.4 ps at SS
  (sign-off of each grade). On the routed top with extracted wires it is 411.3, 308.2 and
  251.8 ps at SS, TT and FF, against 488.3, 360.8 and 289.1 ps in release 1.0. The chip balances
  the parsers and the traffic manager to this insertion, so its clock balancing must take up the
  new figures, which [doc/integration.rst](doc/integration.rst) (Clock) gives.
- **Speed grades.** Each grade has its own design file, sign-off configuration and hand-off
  Liberty views and constraints (`views/*/*_1g2_*` and `*_1g3_*`). The GDS, abstract, netlist and
  parasitics serve both.
- **Partition budgets.** The partition's station budgets are 470 ps in and 380 ps out, with 30 ps
  of least input delay on the station inputs, at both grades (plan, Budgets), against 500, 500 and
  0 ps in release 1.0.
- **Spare cells.** Both layouts carry clusters of tied spare gates and chained spare scan
  flip-flops for metal-only ECOs (plan, Spare cells; integration notes, Spare cells).

## Known weaknesses

- Release 1.2's merge paths keep less margin: the worst path through the new gates has +88.8 ps
  at 769.2 ps, against +248.6 ps through the hits in release 1.1 (run `cls_pipe_eco1_1`). It is
  still not the partition's worst path. The spare buffers near the merge were not needed.
- The frozen check of the top starts from release 1.1's routed `6_final.odb` written out as DEF,
  because the check reads the start through open OpenROAD, which can't read the layout tool's
  database schema (review finding E7; tried again in run `release_3`).
- CI does not build the ECO layouts, because it routes no level. It runs release 1.2's function
  checks on the patched copy, and `make signoff` runs everything else. No early sign-off run
  judges the ECO configurations.
- Neither sign-off draw of mutants in the ECO configurations fell on the changed merge lines. Nine
  hand-made copies of the patched RTL, each with one term of the new merge changed, were run
  through the patched testbench: eight failed, and the ninth (the range side's priority check
  dropped where exact wins) changes no output ([doc/verification.rst](doc/verification.rst),
  Release 1.2).

- Hold inside the partition is the tightest figure: +4.6 ps at FF alone and +4.0 ps in flat timing
  in release 1.2, and +4.4 and +3.8 ps in release 1.1, on a scan path into a gated queue word
  (`res_action[10]` to `u_update.queue[2].word[62]`). It was +9.0 ps in release 1.0.
- The port registers still spread by -17.3 to +18.9 ps about their mean at FF (clock stage of run
  `ermera_cls_route_7`), because the stations' delay chains scale from SS to FF differently from
  the partition's tree.
- The top's IR drop rose from 0.606% and 0.659% to 0.733% and 0.820% at 1.2 GHz power, well inside
  the top's 2.5% share. Run `ir_trace_1` places the rise where the reserved M6 bands cross the
  spine at rows 3 and 1, where the stations' current runs on M5 to the bands' edges. The grid is
  unchanged. The current there rose because repair at 769.2 ps gave station flip-flops larger
  SLVT cells, placement moved more of them into row 3's band and the SLVT station tree put a
  BUFx16f branch buffer there. No fix was run.
- The top still has a timing ECO stage on its routed database. At 769.2 ps the flow alone leaves
  +54.4 ps of setup at SS and -14.0 ps of hold at FF on extracted wires, and the ECO repairs the
  hold.
- The top's worst setup path, `cfg_in_data[32]` into its port register, carries 152 ps of hold
  buffers at SS (run `make_signoff_4`, Worst paths). The flow puts them on the configuration
  inputs for hold at FF against their least input delay of 0 ps. The 1.3 GHz grade's setup
  margin of +16.6 ps is set by them.
- The read response of each row runs straight to the north zone, so rows 1 to 3 carry their own
  130 bits up the spine ([doc/bus_plan.rst](doc/bus_plan.rst)). A merge row by row would use less
  wire, but synthesis folds the four rows' merge into one gate a bit.
- In flat timing and the port budgets, the shift sessions hold the test enable of every clock gate
  at 0 against `scan_en`'s 1, because OpenSTA otherwise drops the gate's rising clock arc. The
  `scan_en` net itself is timed only at the end of each flat shift session, with its case value
  taken off (run `flat_timing_5`: +4,031.6 ps setup, +75.6 ps hold). Repair built it as a chain of
  about 30 buffers, 2.8 ns long at SS, which serves the 10 ns shift clock only.
- The partition keeps one surviving mutant in the default draw, an inverted clock on one port
  default's clock gate, which no RTL simulation can see ([doc/verification.rst](doc/verification.rst)).
- Seeded draws of the mutants check (run [mutant_draws_1](runs/mutant_draws_1.rst), seeds 2 to 7
  at the partition and 2 and 3 at the top) found mutants that the testbench left alive. Seven could
  be seen by a test. Release 1.2's testbench patch catches six with the run `test=rows` and a last
  part of `test=stall`; the seventh shows only at the partition's ports, which the sign-off bench
  may not reach, and a port check of the project's own (`make bench-eco1-ports`) catches it
  outside the sign-off mutants check. The released testbench is locked and still misses them
  ([tb/pending](tb/pending)). The other twelve, besides the default draw's survivor, are clock
  gates loading half a cycle early, pipeline valids without a reset, decoders of requests that
  can't reach them, and extra holds of the configuration input, which no port shows, by reading of
  the RTL rather than by proof.
- The top's timing views are of the functional mode, and the shift mode is handed over as its
  constraints.
- The clock stage's own `port clocks` line counts the port registers within four cells of a port,
  868 after balancing and 803 after repair at the top, which puts more buffers in front of some.
  The trunk report and the sign-off port skew check cover all 868.
- The DRC deck judges a sample of windows at each level: 66 of 330 at the partition and 628 of
  3,136 at the top in each draw. Five draws of the partition and two of the top, all clean, cover
  about 135 and 960 windows (run `drc_draws_1`). The rest were not checked. On the ECO's
  partition the default draw judged 345 of the 653 um of wire that the ECO added; with six more
  draws, all clean, 581 um on all 34 rerouted nets (run [drc_draws_2](runs/drc_draws_2.rst)).
  The other 72 um were not checked by the deck.

## Using it

| Command | What it does |
| --- | --- |
| `make ci` | The continuous-integration checks: testbench, mutants and coverage at both levels, the vectors check, the partition's port check and the SRAM clock gate check, the partition through placement with its floorplan check, equivalence and early sign-off, and the top through placement with its checks |
| `make bench` | Every testbench run |
| `make vectors-check` | The reference model's self-test, and release 1.2's vectors written again into `build/vectors` and compared with `tests/cases/cls_vectors_eco1.hex` after its first line |
| `make model` | The Murphi models of the update protocol (not in CI) |
| `make place-cls_pipe`, `make place-ermera_cls` | The flow of each level through placement |
| `make signoff` | Both levels from a clean checkout to GDS, the whole sign-off run of each level at each grade (`signoff/cls_pipe.toml`, `cls_pipe_1g3.toml`, `ermera_cls.toml`, `ermera_cls_1g3.toml`), the partition's before the top's, and then every own check in `SIGNOFF_CHECKS`: scan shift, SLVT share, floorplans, and at both grades the IR sum, flat timing, port budgets, netlist latency, testbench, port check and SRAM clock gate check, then the vectors, the bus plan, the hand-off views and the integration tables |
| `make handoff` | The hand-off views of both levels in `build/handoff`, read back, with a manifest of their sizes and sha256 |
| `make handoff-views` | Copies the abstracts, timing views and constraints into `views/` |
| `make flat-timing`, `make port-budgets` | Flat timing of both levels, and the partition's budgets on the routed top, at both grades (`flat-timing-1g3` and so on for one) |
| `make latency-netlist` | Every instance's latency in RTL and netlist simulation |
| `make signoff-paths` | The worst setup and hold path of every sign-off run, split into clocks, cells and wires |
| `make bus-plan`, `make ir-sum`, `make integration-tables` | The bus plan and the integration notes' tables from the routed top, and the two levels' IR drops added |

The tests are run by `bash .ci/run`, which calls `make ci`. The testbench's own inputs are in
[tests/cases](tests/cases), each naming its generator. The project takes no test files from
elsewhere, so there is no `tests/fixtures`.

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with its ASAP7
platform, OpenROAD and OpenSTA, Yosys, Verilator, KLayout and rumur. The tools that run
synthesis, layout, simulation and the equivalence check are listed in
[tools/README.rst](tools/README.rst). Only a `SIGNOFF PASS` of the sign-off command counts as
signed off.

## Hand-off

Release 1.2 (ECO 1, commit `7755476`) stands beside release 1.1 (commit `d695dff`), which replaced release 1.0
(commit `98768ba`). Release 1.2's partition GDS, netlist, SPEF and Liberty views and the block's
GDS and Liberty views are built by `make handoff-eco1` into `build/handoff/*/eco1`, and its
Liberty views are committed in `views/*/eco1`. Everything else that it hands over is release
1.1's. For release 1.1, each level hands over its GDS, LEF abstract, final netlist and SPEF, which serve both speed
grades, and for each grade Liberty views at SS, TT and FF and the constraints of the functional
and shift modes with the grade's period filled in, all built by `make handoff` into
`build/handoff`. The abstracts, Liberty views and constraints are committed in [views/](views/),
and sign-off's rebuilt check of each configuration holds its grade's copies equal to the rebuilt
ones; [views/manifest.rst](views/manifest.rst) lists the GDS, netlists and parasitics with their
sizes and sha256 at the release commit. [doc/integration.rst](doc/integration.rst) gives the
outline, the pin order of the north edge, the clock insertion, the port budgets, reset, scan,
power, the spare cells, the free M6 bands and the partition's budgets with their margins at all
eight copies, and [doc/bus_plan.rst](doc/bus_plan.rst) the bus plan and the pin order of the
partition's spine edge, which a script compares with the partition's abstract.

## RTL freeze

The RTL in `rtl/` is frozen as released. It changed once after the freeze, in commit `bba2b41`,
which registers the configuration channel at the top's ports (review finding R13). Release 1.2's
change is the patch `eco/eco1_rtl.patch`, applied to a copy. An RTL change must cite a report, a
review finding or a failing test.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking, budgets and sizes
- [doc/interface.rst](doc/interface.rst): ports, formats and behaviour at the ports
- [doc/integration.rst](doc/integration.rst): the integration notes, with the pin order, budgets and views handed over
- [doc/bus_plan.rst](doc/bus_plan.rst): every bus's stations, layers, repeaters and route length, and the pin order of the partition's spine edge, generated from the routed top
- [doc/verification.rst](doc/verification.rst) and [doc/update_model.rst](doc/update_model.rst)
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers them
- [runs/](runs/): the table of runs and a record of each run that decided something
