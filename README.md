# Ermera-CLS

Ermera-CLS is the ingress VLAN tag classifier of a 64-port 100GbE broadband aggregation switch,
built in ASAP7 for a 1.2 GHz clock, with a 1.3 GHz speed grade on the same layout. Eight copies of
one hardened partition, `cls_pipe`, each classify one pipe of eight ports at one 40-bit key per
cycle, 9.6 G lookups/s in all at 1.2 GHz and 10.4 G at 1.3 GHz. A key walks a ten-level multibit
trie with a 4-bit stride, one level per pair of 256x64 SRAMs, and a priority merge chooses between
the exact hit, the deepest range hit and the port default. The top level, `ermera_cls`, stacks the
partitions in four mirrored rows along a central spine and holds the key and result port
registers, the row stations, the clock trunk and the in-band configuration decoder.

Release 3.0 adds a large-table derivative beside it, built from the same RTL units by parameters:
`cls_pipe_large` builds each trie level from two 256x128 SRAMs, which doubles every level's nodes
from 128 to 256, and `ermera_cls_large` places eight of them. It signs off at 1.2 GHz only, and
is now placed at both levels (section Large-table derivative).

<img src="doc/images/ermera_cls_routed.png" width="260" alt="Routed top level with the eight partitions">
<img src="doc/images/cls_pipe_large_placed.png" width="300" alt="Placed partition of the large-table derivative">

**Closed:** release 2.0 (left: its routed top). Both levels are signed off at both speed grades.
In a clean checkout of commit `61426a1`, `make signoff SIGNOFF_FLAGS=--record` (run
[make_signoff_8](runs/make_signoff_8.rst)) built both levels to GDS and gave `SIGNOFF PASS` in all
four configurations (`cls_pipe`, `cls_pipe_1g3`, `ermera_cls`, `ermera_cls_1g3`), with the lock
check and the power goal met in each, and every own check passed. Release 2.0 is cut from commit
`28afcf0`, which adds the recorded figures to `61426a1`: in the checkout and build of
`make_signoff_8`, `signoff run --release` gave `SIGNOFF PASS` in all four configurations (run
[release_4](runs/release_4.rst)). Main's parameterized RTL still gives release 2.0's netlists
byte for byte (`make release-netlists`, in CI), and in a clean checkout of commit `cd0334d` `make`
rebuilt release 2.0's DEF, netlist and SPEF at both levels with their released sha256 (run
[release_rebuild_2](runs/release_rebuild_2.rst)), so release 2.0's views, bus plan and integration
notes stand as released. In a clean checkout of commit `fa721e2`, `make signoff` gave `SIGNOFF
PASS` again in all four configurations with the same layouts and figures, and every own check
passed (run [make_signoff_9](runs/make_signoff_9.rst)); at the later commit `e63425c`, which
joins the derivative's flow scripts with release 2.0's, release 2.0 rebuilt with the same sha256.

**Open:** the derivative (right: its placed partition) is placed, not routed or signed off. Its
figures come from runs [cls_pipe_large_place_1](runs/cls_pipe_large_place_1.rst) (RTL of commit
`cd0334d`) and [ermera_cls_large_place_1](runs/ermera_cls_large_place_1.rst) (commit `cf09913`), both
repeated at commit `e63425c` with the same placed DEFs, and its testbench, mutants and coverage
from run [bench_large_1](runs/bench_large_1.rst). Its
clock trees, routing, GDS and whole sign-off runs come next. Release 2.0 misses no target of the
specification and no check of the project. Four rows stand in [tb/pending](tb/pending): a mutant
that only the partition's port check sees, SRAM clock gates held open that only the gate check
sees, SRAMs enabled for reads that nothing uses, which only the enable check sees, and the
derivative's surviving mutants, which no port shows within the specification. Paths through the
SRAMs, power and IR rest on the SRAM's typical-only view, so they are estimates, and that view
charges a disabled clock edge as much as an enabled one, so a compiled SRAM would show a smaller
saving (see Known weaknesses).

## Large-table derivative

Each level's bank is two `fakeram_256x128` behind `cls_sram_256x128`, and a node is one 256-bit
row of both: the walk reads row `base` of SRAM `n[3]` and takes lane `n[2:0]`, levels 1 to 9 hold
255 nodes and level 0 holds 256. A trie write is a header and two data beats and a trie read is
answered by a header and two data beats, while the request and response buses keep their widths:
a word travels as two request words, credits count words, and the partition applies the whole
word in one idle slot (interface specification, Large-table derivative). `WORD_BITS` and
`TRIE_BEATS` default to release 2.0's values, and the macro `CLS_LEVEL_SRAM` names the level
SRAM's wrapper, since a module type can't be a parameter (plan, Large-table derivative). The
action tables, the merge, the ports, the clock, the modes and the latency of 27 cycles are
release 2.0's.

The figures are at placement, at SS in the functional mode with ideal clocks, scan flip-flops,
clock gates, 5% OCV and 25 ps of setup uncertainty, so they are estimates before the clock trees,
hold repair and routing.

| Target | Specification or plan | `cls_pipe_large` | `ermera_cls_large` |
| --- | --- | --- | --- |
| Setup at SS, 833.3 ps, placed | within about 5% of the period (no worse than -42 ps) | +43.5 ps | +75.6 ps |
| Hold at SS, placed, ideal clocks | reported (FF after the clock tree) | +10.7 ps | +20.7 ps |
| Key and result hops to row 3 | met, else a second station per row (29 cycles) | | +115.6 ps and +127.0 ps, so 27 cycles stay |
| Lookups per cycle, latency, spread | 8, at most 30, 0 | | 8, 27, 0 (testbench workload, RTL) |
| Outline | 3:2, short side on the spine, 52% | 298.08 x 198.72 um, 52.0% | 646.596 x 851.040 um, channels 5.184 um (at most 10) |
| M6 free over each partition | a third of the tracks, bands of at most about 16.6 um | four bands of 16.576 um, 1,036 of 3,105 tracks | kept free edge to edge |
| Static IR drop at placement | 0.5% in the partition | 0.261% (VDD), 0.257% (VSS) | at the routed top |
| Cells at synthesis and placement | estimates 12,000 and 20,000 as placed | 8,751 and 12,151 (about 13,200 final, plan corrected) | 6,613 and 15,196 (about 20,300 final) |
| SLVT share | at most 25% | 10.2% | 20.4% |
| Spare cells | a few percent | 224 | 352 |
| Early sign-off on the placed DEF | lock, sdc, constrained, exceptions, taps | SIGNOFF PARTIAL, every early check passed | SIGNOFF PARTIAL, every early check passed |
| Equivalence of the placed netlist | proved | equivalent | equivalent |
| Testbench, mutants, coverage | every run passes; 26 of 30 and 14 of 20; 90% | 11 runs pass; 30 of 30 in the default draw and seeds 2 and 3, control 20, 20 and 18 of 20; lines and branches 100% | 18 runs pass; 30, 30 and 28 of 30, control 19, 18 and 18 of 20; lines and branches 100% |

The partition's port budgets follow its 199 um spine edge: 500 ps in and 400 ps out, with 25 fF,
against release 2.0's 470, 380 and 20 fF (plan, First synthesis and placement). At placement the
top's paths from the stations into the partitions have +194.2 ps and those out of them +285.1 ps
against the placed partition's views; the budgets are measured at all eight copies on the routed
top. The update protocol's models check two-word requests and responses with a reset between the
words, and find release 2.0's credit counting hanging on the derivative (finding D1,
[doc/update_model.rst](doc/update_model.rst)).

## Power of release 2.0

The power is sign-off's, at the workload (the testbench run `+test=workload +seed=1` over the whole
run), at TT. Release 1.2's figures are those of run `make_signoff_7`, split in run
[power_measure_1](runs/power_measure_1.rst), and release 2.0's those of run `make_signoff_8`, split
in run [power_measure_2](runs/power_measure_2.rst).

| mW | Partition, 1.2 GHz | Partition, 1.3 GHz | Block, 1.2 GHz | Block, 1.3 GHz |
| --- | --- | --- | --- | --- |
| Release 1.2 | 122.6 | 128.9 | 992.5 | 1,043.9 |
| Release 2.0 | 60.2 | 61.3 | 493.5 | 503.4 |
| Goal of the specification | 98.0 | 103.0 | 797.2 | 838.3 |

The partition's power by sign-off's groups and by its largest parts, in mW (runs
`power_measure_1` and `power_measure_2`):

| Partition | 1.2, 1.2 GHz | 2.0, 1.2 GHz | 1.2, 1.3 GHz | 2.0, 1.3 GHz |
| --- | --- | --- | --- | --- |
| Macro group: SRAM clock pins | 71.04 | 9.05 | 76.96 | 9.80 |
| Macro group: SRAM leakage and data pins | 3.03 | 2.93 | 3.05 | 2.93 |
| Macro group: SRAM power of the limits, 22 x 2 mW | 44.00 | 44.00 | 44.00 | 44.00 |
| Clock network group (tree buffers and clock gates) | 1.69 | 1.42 | 1.83 | 1.54 |
| Sequential group (flip-flops) | 2.25 | 2.25 | 2.44 | 2.43 |
| Combinational group | 0.54 | 0.55 | 0.59 | 0.60 |
| Internal, switching, leakage (without the limits' 44 mW) | 74.00, 1.71, 2.85 | 11.94, 1.40, 2.85 | 80.16, 1.85, 2.85 | 12.93, 1.51, 2.85 |

Each SRAM's clock pin now pulses only in the 6.2% to 21.2% of cycles that enable it, so the SRAM
clock pins draw about an eighth of what they did, and the 22 gates themselves draw 0.14 mW. In the block,
the eight partitions count 481.5 and 490.4 mW and the top's own logic 12.0 and 13.0 mW, as in
release 1.2. Every goal is met with room, the 44 mW that the limits add to the SRAMs is now 73% of
the partition, and the placement had read 59.0 and 60.0 mW before routing (run
[power_place_1](runs/power_place_1.rst)).

## Release 2.0's targets and results

Each level has one layout, built against the 1.3 GHz constraints and signed off at both clocks.
The figures are those of run `make_signoff_8` at commit `61426a1`, and flat timing, port budgets
and IR sums those of its own checks. Paths through the SRAMs, power and IR rest on the SRAM's
typical-only view, so they are estimates.

| Target | Specification | 1.2 GHz grade (833.3 ps) | 1.3 GHz grade (769.2 ps) |
| --- | --- | --- | --- |
| Setup at SS, 0.63 V, 100 C, 5% OCV | met | partition +92.7 ps, top +80.4 ps, flat +76.1 ps | partition +28.6 ps, top +16.3 ps, flat +12.0 ps |
| Hold at FF | met | partition +4.8 ps, top +8.8 ps, flat +9.3 ps | partition +4.8 ps, top +8.8 ps, flat +9.3 ps |
| Shift mode, setup and hold | met | flat +320.0 ps, +9.3 ps | flat +255.9 ps, +9.3 ps |
| SRAM clock gate enables, setup at SS and hold at FF (flat, 176 gates) | met | +221.4 ps, +97.3 ps | +157.3 ps, +97.3 ps |
| SRAM clock pins about the copy's register mean (flat) | balanced | -21.5 to +9.6 ps at SS, -11.3 to +13.1 ps at FF | the same layout |
| Key, result and configuration port delays | 330, 415, 455 ps | met (sign-off slack and sdc checks) | met |
| Partition port budgets, all eight copies | 470 ps in, 380 ps out, 30 ps least in, -40 ps least out | held; worst margins +69.0 ps (input max), +9.4 ps (input min), +68.1 ps (output max), +44.3 ps (output min), +2.8 fF (load) | held; the same margins |
| Port register skew | within sign-off's bound (5% of the period) | partition 6.6 ps, top 30.5 ps (bound 41.7) | partition 6.6 ps, top 30.5 ps (bound 38.5) |
| Clock insertion, `clk` pin to the port registers | reported | 430.1 ps mean at SS in sign-off (417.4 ps in release 1.2) | the same layout |
| SLVT share | at most 25% of cells | partition 9.4%, top 21.0% | the same layout |
| Static IR drop, SRAM at 2 mW | 3% per rail over both levels | partition 0.445%, top 0.602% (VDD) and 0.566% (VSS), sum 1.05% (VDD), 0.94% (VSS) | partition 0.482%, top 0.649% (VDD) and 0.609% (VSS), sum 1.13% (VDD), 1.01% (VSS) |
| Power at the workload | a fifth less than release 1.2: 98.0 and 797.2 mW, 103.0 and 838.3 mW | partition 60.2 mW, block 493.5 mW | partition 61.3 mW, block 503.4 mW |
| Lookups per cycle | 8 | 8.000 (testbench workload) | 8.000 |
| Latency | at most 30 cycles, equal for all | 27 on every instance, RTL and netlist | 27 on every instance, RTL and netlist |
| Partition outline | 3:2, short side on the spine, 52% start; at most 31,700 um2 | 217.935 x 145.297 um (31,665 um2), release 1.1's | the same layout |
| Top outline | channels at most 10 um; at most 317,100 um2 | 486.4 x 636.9 um (309,789 um2), channels 5.04 um | the same layout |
| M6 free over each partition | a third of the tracks | bands kept free edge to edge | the same layout |
| Cells, as placed | estimates: 22,000 per partition, 14,000 at the top | 9,174 and 17,535 without taps, spares included | the same layout |
| Spare cells | a few percent of each level's cells | 224 in the partition, 352 at the top, all free | the same layout |
| SRAMs | 176 | 22 per partition, 176, each behind its own clock gate | the same layout |
| DRC and LVS | clean | clean at both levels | clean at both levels |

The cell counts are smaller than the estimates because the logic around the SRAMs is smaller
than estimated; the plan (Size and level count) keeps ten levels and adds no logic to reach a
size.

## Changes in release 2.0

- **Power.** Each SRAM's clock is gated by its enable. The power goals of the specification are
  met at both levels and grades (section Power).
- **Function.** Release 1.2's rule is now in the RTL: an action entry of either table whose
  priority is 0 gives no hit (interface specification, Action tables and merge). Software written
  for release 1.1 must move entries in use to priorities 1 to 255. Ports, latency and the other
  rules are unchanged.
- **Layout.** The partition is new base layers with release 1.1's outline, pins, pin order and
  abstract (the abstract equals release 1.1's file), spare clusters, M6 bands and scan chains of the
  same count, lengths and polarities. Each SRAM's gate is sized in layout to `ICGx8DC` in SLVT and
  takes a leaf buffer's place in the tree (run `cls_pipe_route_3`), so the SRAM clock pins arrive
  within -21.5 to +9.6 ps at SS and -11.3 to +13.1 ps at FF of their copy's register mean in flat
  timing (run `make_signoff_8`). Every scan output of the partition has a port buffer of its own.
  The top's timing ECO repairs hold at the partitions' inputs so that their least input budget
  holds, and has a fourth round that recovers setup after its slew and port repairs (run
  `ermera_cls_route_8`).
- **Clock insertion.** The partition's register tree is one level deeper, and the block's port
  registers sit at 430.1, 329.9 and 275.5 ps at SS, TT and FF in sign-off, against 417.4, 319.9
  and 267.1 ps in release 1.2. The chip's clock balancing must take up the new figures
  ([doc/integration.rst](doc/integration.rst), Clock).
- **Views.** Both levels' Liberty views at both grades, GDS, netlists and parasitics are new. The
  abstracts and constraints are release 1.1's files.
- **Checks.** The partition's port check runs over `rtl/` as `make bench-ports`, a gate check
  bound into every SRAM wrapper as `make bench-gates`, and the folded model's vectors are compared
  with the locked ones by `make vectors-check`. Flat timing times every SRAM gate's enable, and
  `make power-breakdown` and `make place-power` split and estimate the power.

## Releases

| Release | Commit | What it is | How to rebuild |
| --- | --- | --- | --- |
| 2.0 | `28afcf0` | SRAM clock gating on new base layers, ECO 1 in the RTL | `make signoff`, `make handoff` in a checkout of that commit |
| 1.2 | `7755476` | ECO 1 in the partition's metal on release 1.1's layouts | `make gds-ermera_cls-eco1 synth-cls_pipe-eco1` in a checkout of that commit |
| 1.1 | `d695dff` | 1.3 GHz grade and spare cells | `make views-cls_pipe final-ermera_cls` in a checkout of that commit, not run here; the same databases come out of release 1.2's commit |

Run [release_rebuild_1](runs/release_rebuild_1.rst) rebuilt release 1.2's layouts from `7755476`,
release 1.1's among them, with their released sha256. The sign-off configurations of releases 1.1
and 1.2 now fail their lock check in those checkouts, because the locked limits hold release 2.0's
power goals and the locked testbench is release 1.2's. Release 1.0 is commit `98768ba`.

## Known weaknesses

- The saving is an estimate. The SRAM's view is typical-only and charges 1.345 pJ on every edge of
  its clock pin, enabled or not, so gating the clock takes off all of it in a disabled cycle. A
  compiled SRAM's view would charge a disabled edge less, and the same gates would save less there.
  Of the partition's 61.3 mW at 1.3 GHz, 44 mW is the 2 mW that the limits add to each SRAM
  (run [power_measure_2](runs/power_measure_2.rst)).
- The sign-off mutants check sets aside mutants that change only an SRAM's pins while it is idle,
  without a proof. Four seeded ones hold an SRAM's clock gate open; `make bench-gates` catches them
  outside the check. Nine others enable an SRAM for reads that nothing uses; `make bench-enables`
  catches each of them outside the check, since it holds each SRAM's enable to the cycles in which
  a lookup or a request needs that SRAM (runs [mutants_gated_1](runs/mutants_gated_1.rst) and
  [sram_enables_1](runs/sram_enables_1.rst), [tb/pending](tb/pending)). No check holds the
  macro's own `ce_in` inside the wrapper, whose clock the gate stops.
- Control mutant 109 of seed 7 (read data held one cycle after `cfg_rsp_valid` falls) survives the
  sign-off mutants check, because only the partition's ports show it and the sign-off bench may not
  reach inside the design under test. `make bench-ports` catches it. Nine other seeded survivors
  (lost resets, a port default's write without its target test, extra holds of `cfg_in`, a target
  decoder bit held at 1 where no request reaches it) and the default draw's survivor (an inverted
  clock on port 5's default clock gate) are taken as unobservable by reading of the RTL, not by
  proof.
- The SRAM clock gates are sized in layout from the RTL's `ICGx1` to `ICGx8DC` in SLVT, so the
  netlist names another cell than the RTL. Equivalence, the gate-level runs and the netlist
  simulations pass with it.
- The partition's register tree came out one level deeper than release 1.1's on the same sinks,
  which put the block's port registers 12.7 ps later at SS (run `make_signoff_8`). It was not
  brought back.
- The partition's least input budget counts from the mean of all its registers, which its view
  can't see. The top's ECO repairs hold at the partitions' inputs against 42 ps of uncertainty in its
  own session, so that the budget holds, at the cost of 683 hold buffers (run `ermera_cls_route_8`).
- The top's timing ECO has four rounds. Its hold repair turned a spine buffer into a hold cell, and
  the slew repair put a weak buffer behind it; the fourth round recovers the setup. The flow alone
  leaves hold misses at FF on extracted wires, which the ECO repairs.
- The partition's IR drop at 1.3 GHz power is 0.482% of its 0.5% share, at a clock buffer of
  the register tree (run `cls_pipe_signoff_5`).
- Hold inside the partition stays the tightest figure, +4.8 ps at FF alone, on a scan path into
  a gated queue word.
- In flat timing and the port budgets, the shift sessions hold the test enable of every clock gate
  at 0 against `scan_en`'s 1, because OpenSTA otherwise drops the gate's rising clock arc, so the
  SRAM gates are timed on their enables in shift mode too. The `scan_en` net itself is timed only at
  the end of each flat shift session, with its case value taken off.
- The read response of each row runs straight to the north zone, so rows 1 to 3 carry their own
  130 bits up the spine ([doc/bus_plan.rst](doc/bus_plan.rst)).
- The top's timing views are of the functional mode, and the shift mode is handed over as its
  constraints.
- The placement power estimate (`make place-power`) takes its activity from a sign-off run of the
  routed partition, by pin name, and has no clock tree.
- The DRC deck judges a sample of windows at each level: 66 of 330 at the partition and 628 of
  3,136 at the top in each draw. Release 2.0's layouts were judged by the default draw only.

- The derivative is only placed. Its timing is at ideal clocks with estimated wires, hold at FF,
  the shift mode, the clock trees and IR on extracted wires are still to be measured, and its
  partition budgets are checked at all eight copies only once the top is routed.
- Global routing of the placed derivative overflows on 36 M6 tracks of the partition, all inside
  the reserved bands, where a wire that crosses an SRAM east to west has no free layer, and on 8
  tracks of the top (runs [cls_pipe_large_place_1](runs/cls_pipe_large_place_1.rst),
  [ermera_cls_large_place_1](runs/ermera_cls_large_place_1.rst)). Routing must clear them.
- The derivative's placed IR drop takes its activity from a run of the sign-off command's power
  check on the placed netlist, whose power step then stops on the unrouted layout.
- The derivative's update protocol model holds queues and credits two words deep and checks
  starvation with one instance, to stay within five minutes
  ([doc/update_model.rst](doc/update_model.rst)). The liveness check of release 2.0's message
  model, that every request retires, passes in every run, because a starved instance counts as a
  pass, so it shows nothing; the derivative's model judges progress in runs that never starve.
- Nine mutants of the derivative survive its three draws at both levels: lost resets of
  registers that a cleared stage reloads, free queue entries loaded in cycles without a word,
  extra holds of `cfg_in`, a redundant term of the assembly, a queue entry taken to be the last,
  and a marker that nothing at the merge reads. No port shows them within the specification, by
  reading of the RTL and not by proof ([tb/pending](tb/pending), run
  [bench_large_1](runs/bench_large_1.rst)). The six further runs of the derivative's bench run in
  the sign-off command's coverage and mutants checks and in the bound checks, not in `make bench`.

## Using it

| Command | What it does |
| --- | --- |
| `make ci` | The continuous-integration checks: testbench, mutants and coverage at both levels of release 2.0 and of the derivative, release 2.0's netlists from the parameterized RTL, both vectors checks, the port, SRAM clock gate and SRAM enable checks of both designs, and every level through placement with its floorplan check, equivalence and early sign-off |
| `make bench` | Every testbench run |
| `make bench-ports`, `make bench-gates` | The partition's port check bound into every partition, and the SRAM clock gate check bound into every SRAM wrapper, over the testbench at both grades |
| `make vectors-check` | The reference model's self-test, and release 1.2's vectors written again into `build/vectors` and compared with `tests/cases/cls_vectors_eco1.hex` after its first line |
| `make vectors-check-large` | The same for the derivative's vectors, `tests/cases/cls_vectors_large.hex`, written by the model with the large parameters |
| `make release-netlists` | Synthesis of release 2.0's parameters, compared by sha256 with release 2.0's netlists |
| `make bench-enables` | The SRAM enable check bound into every level and partition, over the testbench of release 2.0 at both grades and of the derivative |
| `make bench-ports-large`, `make bench-gates-large` | The partition's port check and the SRAM clock gate check bound into the derivative |
| `make bench BENCH_DESIGN=designs/ermera_cls_large.json` | The derivative's testbench runs |
| `make model` | The Murphi models of the update protocol (not in CI) |
| `make place-cls_pipe`, `make place-ermera_cls` | The flow of each level through placement |
| `make place-cls_pipe_large`, `make place-ermera_cls_large` | The derivative's levels through placement, with `check-`, `early-`, `paths-` and `image-` targets of each, `abstract-cls_pipe_large` for the top's partition views and `ir-cls_pipe_large` for the placed partition's IR drop |
| `make place-power` | The placed partition's power at the workload, at both grades |
| `make signoff` | Both levels from a clean checkout to GDS, the whole sign-off run of each level at each grade (`signoff/cls_pipe.toml`, `cls_pipe_1g3.toml`, `ermera_cls.toml`, `ermera_cls_1g3.toml`), the partition's before the top's, and then every own check: scan shift, SLVT share, floorplans, and at both grades the IR sum, flat timing, port budgets, netlist latency, testbench, port check and SRAM clock gate check, then the vectors, the bus plan, the hand-off views, the integration tables, the power breakdown and the placement power |
| `make handoff` | The hand-off views of both levels in `build/handoff`, read back, with a manifest of their sizes and sha256 |
| `make handoff-views` | Copies the abstracts, timing views and constraints into `views/` |
| `make flat-timing`, `make port-budgets` | Flat timing of both levels, the SRAM clock gates included, and the partition's budgets on the routed top, at both grades (`flat-timing-1g3` and so on for one) |
| `make latency-netlist` | Every instance's latency in RTL and netlist simulation |
| `make power-breakdown` | Each sign-off run's power by group, unit and cell class, with every SRAM's enable and clock rate |
| `make signoff-paths` | The worst setup and hold path of every sign-off run, split into clocks, cells and wires |
| `make bus-plan`, `make ir-sum`, `make integration-tables` | The bus plan and the integration notes' tables from the routed top, and the two levels' IR drops added |
| `make image-clock-cls_pipe`, `make image-routed-ermera_cls` | The pictures above |

The tests are run by `bash .ci/run`, which calls `make ci`. The testbench's own inputs are in
[tests/cases](tests/cases), each naming its generator. The project takes no test files from
elsewhere, so there is no `tests/fixtures`.

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with its ASAP7
platform, OpenROAD and OpenSTA, Yosys, Verilator, KLayout and rumur. The tools that run
synthesis, layout, simulation and the equivalence check are listed in
[tools/README.rst](tools/README.rst). Only a `SIGNOFF PASS` of the sign-off command counts as
signed off.

## Hand-off

Each level hands over its GDS, LEF abstract, final netlist and SPEF, which serve both speed
grades, and for each grade Liberty views at SS, TT and FF and the constraints of the functional
and shift modes with the grade's period filled in, all built by `make handoff` into
`build/handoff`. The abstracts, Liberty views and constraints are committed in [views/](views/),
and sign-off's rebuilt check of each configuration holds its grade's copies equal to the rebuilt
ones; [views/manifest.rst](views/manifest.rst) lists the GDS, netlists and parasitics with their
sizes and sha256. [doc/integration.rst](doc/integration.rst) gives what release 2.0 changes for the
chip, the outline, the pin order of the north edge, the clock insertion, the port budgets, reset,
scan, power, the spare cells, the free M6 bands and the partition's budgets with their margins at
all eight copies, and [doc/bus_plan.rst](doc/bus_plan.rst) the bus plan and the pin order of the
partition's spine edge, which a script compares with the partition's abstract.

## RTL freeze

The RTL in `rtl/` was frozen at release 1.0. It changed after the freeze in commit `bba2b41`,
which registers the configuration channel at the top's ports (review finding R13), and for
release 2.0, which folds in release 1.2's merge rule and gives each SRAM its clock gate (review
findings P1 and P5). For release 3.0 the units take the parameters of the large-table derivative
(review findings D1, D3 and D4), and `make release-netlists` holds release 2.0's parameters to its
released netlists. The derivative's own RTL freeze comes after its first full pass. An RTL change
must cite a report, a review finding or a failing test.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking, budgets and sizes, and the large-table derivative's section
- [doc/interface.rst](doc/interface.rst): ports, formats and behaviour at the ports
- [doc/integration.rst](doc/integration.rst): the integration notes, with the pin order, budgets and views handed over
- [doc/bus_plan.rst](doc/bus_plan.rst): every bus's stations, layers, repeaters and route length, and the pin order of the partition's spine edge, generated from the routed top
- [doc/verification.rst](doc/verification.rst) and [doc/update_model.rst](doc/update_model.rst)
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers them
- [runs/](runs/): the table of runs and a record of each run that decided something
