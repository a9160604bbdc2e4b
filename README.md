# Ermera-CLS

Ermera-CLS is the ingress VLAN tag classifier of a 64-port 100GbE broadband aggregation switch,
built in ASAP7 for a 1.2 GHz clock, with a 1.3 GHz speed grade on the same layout. Eight copies of
one hardened partition, `cls_pipe`, each classify one pipe of eight ports at one 40-bit key per
cycle, 9.6 G lookups/s in all at 1.2 GHz and 10.4 G at 1.3 GHz. A key walks a ten-level multibit
trie with a 4-bit stride, one level per pair of 256x64 SRAMs, and a priority merge chooses between
the exact hit, the deepest range hit and the port default. The top level, `ermera_cls`, stacks the
partitions in four mirrored rows along a central spine and holds the key and result port
registers, the row stations, the clock trunk and the in-band configuration decoder.

Release 2.1 mends the top's configuration channel: a response beat stays on offer until the
management block takes it, and the top's own status packet reports the status at its first offer.
Release 3.0 adds a large-table derivative beside it, built from the same RTL units by parameters:
`cls_pipe_large` builds each trie level from two 256x128 SRAMs, which doubles every level's nodes
from 128 to 256, and `ermera_cls_large` places eight of them. It signs off at 1.2 GHz only, and its
RTL is frozen (section RTL freeze).

<img src="doc/images/ermera_cls_routed.png" width="230" alt="Routed top level of release 2.1">
<img src="doc/images/ermera_cls_large_routed.png" width="230" alt="Routed top level of the large-table derivative">
<img src="doc/images/cls_pipe_large_routed.png" width="300" alt="Routed partition of the large-table derivative">

**Closed:** release 2.1 (left: its routed top) and the large-table derivative (middle: its routed
top; right: its routed partition). In a fresh clone of commit `50b541b`, `make signoff
SIGNOFF_FLAGS=--record` (run [make_signoff_11](runs/make_signoff_11.rst), 10,736 s) built every
level to GDS and gave `SIGNOFF PASS` in all six configurations (`cls_pipe`, `cls_pipe_1g3`,
`ermera_cls`, `ermera_cls_1g3`, `cls_pipe_large`, `ermera_cls_large`), with the lock check passing
in each and every goal met, and every own check of both designs passed, the four-state run of each top
among them. Release 2.1 is cut from commit `4ad40d7` and release 3.0 from commit `6ba580d`, and the release bars
(`signoff run --release`) gave `SIGNOFF PASS` in all six configurations on that run's layouts (run
[release_5](runs/release_5.rst)). The partition of release 2.1 is release 2.0's layout, byte for byte, and
main's RTL gives release 2.1's netlists (`make release-netlists`, in CI). The figures below come
from run `make_signoff_11` and its own checks.

**Open:** no target of the specification and no check of the project is missed. The thinnest
figures are release 2.1's top setup at 1.3 GHz, +4.4 ps on a configuration input behind three hold
buffers (flat +4.1 ps), and the partition's hold, +4.8 ps at FF. The derivative has no hand-off
views or integration notes yet. Five rows stand in [tb/pending](tb/pending): a mutant that only
the partition's port check sees, SRAM clock gates held open that only the gate check sees, SRAMs
enabled for reads that nothing uses, which only the enable check sees, the derivative's surviving
mutants, which no port shows within the specification, and a partition reset of one edge, which
the interface specification rules out. Paths through the SRAMs, power and IR rest on the SRAM's
typical-only view, so they are estimates, and that view charges a disabled clock edge as much as
an enabled one, so a compiled SRAM would show a smaller saving (see Known weaknesses).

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
release 2.0's, and its top has release 2.1's configuration decoder. The read-back groups its ten
levels by the derivative's columns rather than by release 2.0's rows (run
[cls_pipe_large_route_2](runs/cls_pipe_large_route_2.rst)).

The figures are those of run [make_signoff_11](runs/make_signoff_11.rst) at commit `50b541b` at
833.3 ps, from the sign-off command, and flat timing, budgets, IR sum, latency, scan and bus plan
from its own checks. The partition is the layout of run
[cls_pipe_large_route_3](runs/cls_pipe_large_route_3.rst), rebuilt with the same DEF, netlist and
SPEF, and the top that of run [ermera_cls_large_route_4](runs/ermera_cls_large_route_4.rst).

| Target | Specification or plan | `cls_pipe_large` | `ermera_cls_large` |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | PASS, 27 checks (run `make_signoff_11`) | PASS, 29 checks (run `make_signoff_11`) |
| Setup at SS, 5% OCV | met | +31.0 ps | +33.4 ps on row 3's result hop; flat +42.6 ps |
| Hold at FF | met | +11.5 ps | +10.0 ps; flat +9.4 ps |
| Shift mode, setup and hold | met | +3.7 ns, +11.5 ps | +234.8 ps, +10.0 ps; flat +235.3 ps, +9.4 ps |
| SRAM clock gates and SRAM clock pins (flat, 176 gates) | enables met, pins balanced | | enables met (+179.7 ps setup, +114.4 ps hold); pins within -11.7 to +14.7 ps of their copy's register mean at SS |
| Partition port budgets at all eight copies | 500 ps in, 400 ps out, 25 fF, least 30 and -40 ps | | held; least margins +19.1 ps (input max), +5.5 ps (input min), +124.4 ps (output max), +40.0 ps (output min), +6.1 fF |
| Port register skew | at most 41.7 ps | 14.4 ps | 22.9 ps at SS, 25.1 ps at FF |
| Static IR drop, SRAM at 2 mW | 0.5% and 2.5%, 3% summed per rail | 0.150% VDD, 0.180% VSS | 0.763% VDD, 0.720% VSS; sum 0.913% and 0.900% |
| Power at the workload, TT | reported, no goal | 59.43 mW | 488.85 mW with the eight partitions, 13.45 mW of the top's own cells |
| Lookups per cycle, latency, spread | 8, at most 30, 0 | | 8, 27, 0; 27 on every instance in RTL and netlist simulation |
| No control output unknown after reset | four-state run | | 18 top outputs and every partition's, at each of 4,877 edges from the fifth |
| Scan chains | at most about 500, balanced | 8 chains of 303 and 304 | 72 chains; the top's own 371 to 373 |
| Outline | 3:2, short side on the spine, 52% | 298.08 x 198.72 um (59,234 um2), 52.0% | 646.596 x 851.040 um (550,279 um2), channels 5.184 um |
| M6 free over each partition | a third of the tracks | four bands of 16.576 um, 1,036 of 3,105 tracks | kept free edge to edge (band check) |
| Cells, final | estimates 13,200 and 20,000; ceilings 24,000 and 28,000 | 13,236, synthesis 8,748 | 17,767, synthesis 6,755 |
| SLVT share | at most 25% | 9.7% | 20.0%, after the ECO's SLVT step (26.3% before it) |
| Spare cells | a few percent | 224 | 352 |
| DRC deck and LVS | clean | clean | clean |
| Mutants, coverage | bars of the limits, 90% | 30 of 30, control 20 of 20; lines and branches 100% | 30 of 30, control 19 of 20; lines 386 of 386, branches 127 of 127 |

The partition's port budgets follow its 199 um spine edge: 500 ps in and 400 ps out, with 25 fF,
against release 2.0's 470, 380 and 20 fF (plan, First synthesis and placement). The update
protocol's models check two-word requests and responses with a reset between the words, and
find release 2.0's credit counting hanging on the derivative (finding D1,
[doc/update_model.rst](doc/update_model.rst)). The bus plan and the pin order of the partition's
spine edge are in [doc/bus_plan_large.rst](doc/bus_plan_large.rst), generated from the routed top.

## Power of releases 2.0 and 2.1

The power is sign-off's, at the workload (the testbench run `+test=workload +seed=1` over the whole
run), at TT. Release 1.2's figures are those of run `make_signoff_7`, split in run
[power_measure_1](runs/power_measure_1.rst), release 2.0's those of run `make_signoff_8`, split
in run [power_measure_2](runs/power_measure_2.rst), and release 2.1's those of run
`make_signoff_11`. Release 2.1's partition is release 2.0's.

| mW | Partition, 1.2 GHz | Partition, 1.3 GHz | Block, 1.2 GHz | Block, 1.3 GHz |
| --- | --- | --- | --- | --- |
| Release 1.2 | 122.6 | 128.9 | 992.5 | 1,043.9 |
| Release 2.0 | 60.2 | 61.3 | 493.5 | 503.4 |
| Release 2.1 | 60.2 | 61.3 | 493.3 | 503.2 |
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
the eight partitions count 481.5 and 490.4 mW and the top's own logic 12.0 and 13.0 mW in release
2.0 and 11.8 and 12.8 mW in release 2.1. Every goal is met with room, the 44 mW that the limits add to the SRAMs is now 73% of
the partition, and the placement had read 59.0 and 60.0 mW before routing (run
[power_place_1](runs/power_place_1.rst)).

## Release 2.1's targets and results

Each level has one layout, built against the 1.3 GHz constraints and signed off at both clocks.
The partition is release 2.0's layout, and the top is that of run
[ermera_cls_route_9](runs/ermera_cls_route_9.rst). The figures are those of run
[make_signoff_11](runs/make_signoff_11.rst) at commit `50b541b`, and flat timing, port budgets and
IR sums those of its own checks. Paths through the SRAMs, power and IR rest on the SRAM's
typical-only view, so they are estimates.

| Target | Specification | 1.2 GHz grade (833.3 ps) | 1.3 GHz grade (769.2 ps) |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | PASS in `cls_pipe` and `ermera_cls` | PASS in `cls_pipe_1g3` and `ermera_cls_1g3` |
| Setup at SS, 0.63 V, 100 C, 5% OCV | met | partition +92.7 ps, top +68.5 ps, flat +68.2 ps | partition +28.6 ps, top +4.4 ps, flat +4.1 ps |
| Hold at FF | met | partition +4.8 ps, top +9.0 ps, flat +9.3 ps | partition +4.8 ps, top +9.0 ps, flat +9.3 ps |
| Shift mode, setup and hold | met | top +314.5 ps, +9.0 ps; flat +312.9 ps, +9.3 ps | top +250.4 ps, +9.0 ps; flat +248.8 ps, +9.3 ps |
| SRAM clock gate enables, setup at SS and hold at FF (flat, 176 gates) | met | +221.4 ps, +97.3 ps | +157.3 ps, +97.3 ps |
| SRAM clock pins about the copy's register mean (flat) | balanced | -21.5 to +9.6 ps at SS, -11.3 to +13.1 ps at FF | the same layout |
| Key, result and configuration port delays | 330, 415, 455 ps | met (sign-off slack and sdc checks) | met |
| Partition port budgets, all eight copies | 470 ps in, 380 ps out, 30 ps least in, -40 ps least out | held; worst margins +52.2 ps (input max), +9.7 ps (input min), +67.7 ps (output max), +41.4 ps (output min), +2.9 fF (load) | held; the same margins |
| Port register skew | within sign-off's bound (5% of the period) | partition 6.6 ps, top 28.1 ps at FF (bound 41.7) | partition 6.6 ps, top 28.1 ps (bound 38.5) |
| Clock insertion, `clk` pin to the port registers | reported | 432.0, 330.6 and 275.6 ps mean at SS, TT and FF in sign-off (430.1, 329.9 and 275.5 ps in release 2.0) | the same layout |
| SLVT share | at most 25% of cells | partition 9.4%, top 17.4% | the same layout |
| Static IR drop, SRAM at 2 mW | 3% per rail over both levels | partition 0.445%, top 0.619% (VDD) and 0.608% (VSS), sum 1.06% (VDD), 0.98% (VSS) | partition 0.482%, top 0.667% (VDD) and 0.653% (VSS), sum 1.15% (VDD), 1.06% (VSS) |
| Power at the workload | a fifth less than release 1.2: 98.0 and 797.2 mW, 103.0 and 838.3 mW | partition 60.2 mW, block 493.3 mW | partition 61.3 mW, block 503.2 mW |
| Lookups per cycle | 8 | 8.000 (testbench workload) | 8.000 |
| Latency | at most 30 cycles, equal for all | 27 on every instance, RTL and netlist | 27 on every instance, RTL and netlist |
| No control output unknown after reset | four-state run | both tops, 18 top outputs and every partition's, at every edge from the fifth | RTL, not per grade |
| Partition outline | 3:2, short side on the spine, 52% start; at most 31,700 um2 | 217.935 x 145.297 um (31,665 um2), release 1.1's | the same layout |
| Top outline | channels at most 10 um; at most 317,100 um2 | 486.4 x 636.9 um (309,789 um2), channels 5.04 um | the same layout |
| M6 free over each partition | a third of the tracks | bands kept free edge to edge | the same layout |
| Cells, final | estimates: 22,000 per partition, 14,000 at the top | 9,174 and 17,476 without taps, spares included; top synthesis 6,443 | the same layout |
| Spare cells | a few percent of each level's cells | 224 in the partition, 352 at the top, all free | the same layout |
| SRAMs | 176 | 22 per partition, 176, each behind its own clock gate | the same layout |
| DRC and LVS | clean | clean at both levels | clean at both levels |

The cell counts are smaller than the estimates because the logic around the SRAMs is smaller
than estimated; the plan (Size and level count) keeps ten levels and adds no logic to reach a
size.

## Changes in release 2.1

- **Function.** A response beat on `cfg_out` stays on offer, unchanged, until it is taken, so a
  management block may drive `cfg_out_ready` in any pattern; in release 2.0 a refused beat came
  back two cycles later in the same phase, and a block that was ready in the other phase, or only
  in the cycle after a valid beat, never took it. The top's own status packet reports the status
  at its first offer with every stall flag that rose since the last packet, and a later flag sends
  a packet of its own (interface specification, Responses and Status word). The partition is
  unchanged.
- **Layout.** The top was laid out again around release 2.0's partition with its floorplan and
  constraints unchanged, and its timing ECO keeps 20 ps of setup in its last round (run
  [ermera_cls_route_9](runs/ermera_cls_route_9.rst)).
- **Views.** The top's Liberty views at both grades are new. Every constraint view names its port
  delays' reference pin and sources no file (run [handoff_sdc_1](runs/handoff_sdc_1.rst)).
- **Checks.** A four-state run of each top, with a check of every control output of the top and
  of each partition bound in, is part of `make signoff` and `make ci` (run
  [fourstate_1](runs/fourstate_1.rst)). Three bench runs drive `cfg_out_ready` as a receiver that
  waits for a valid beat, at both tops (run [bench_responses_1](runs/bench_responses_1.rst)).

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
| 3.0 | `6ba580d` | The large-table derivative, `cls_pipe_large` and `ermera_cls_large`, with release 2.1's configuration decoder | `make signoff-large` in a checkout of that commit |
| 2.1 | `4ad40d7` | Release 2.0's partition and a new top with the repaired configuration decoder | `make signoff`, `make handoff` in a checkout of that commit |
| 2.0 | `28afcf0` | SRAM clock gating on new base layers, ECO 1 in the RTL | `make signoff`, `make handoff` in a checkout of that commit |
| 1.2 | `7755476` | ECO 1 in the partition's metal on release 1.1's layouts | `make gds-ermera_cls-eco1 synth-cls_pipe-eco1` in a checkout of that commit |
| 1.1 | `d695dff` | 1.3 GHz grade and spare cells | `make views-cls_pipe final-ermera_cls` in a checkout of that commit, not run here; the same databases come out of release 1.2's commit |

Releases 2.1 and 3.0 are cut from the layouts of run `make_signoff_11` (run
[release_5](runs/release_5.rst)). Release 2.0's top is rebuilt only in a checkout of its own commit,
since main's decoder now gives release 2.1's netlist.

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
  own session, so that the budget holds; its first round added or resized 1,241 cells in release
  2.1's top (run [ermera_cls_route_9](runs/ermera_cls_route_9.rst)).
- The top's timing ECO has four rounds. Its hold repair turned a spine buffer into a hold cell, and
  the slew repair put a weak buffer behind it; the fourth round recovers the setup. The flow alone
  leaves hold misses at FF on extracted wires, which the ECO repairs. Sign-off reads row 3's result
  hop to the north zone about 12 ps below the ECO's own extraction, so the fourth round keeps 20 ps
  of setup in hand at both tops.
- Release 2.1's top keeps +4.4 ps of setup at 769.2 ps, on a configuration input whose port
  register is clocked 65 ps before the port delays' reference register and which passes three
  hold buffers (198 ps with its input buffer); flat timing reads +4.1 ps (run
  [ermera_cls_route_9](runs/ermera_cls_route_9.rst)). Release 2.0's top had +16.3 ps.
- The constraint views handed over name one reference pin for every corner, which lies 4.3 ps
  after the top's mean clock arrival at SS, so a chip run that reads the top's view at SS finds
  input setup up to 4.3 ps harder than sign-off does (run [handoff_sdc_1](runs/handoff_sdc_1.rst)).
- The router's estimate ignores a separate clock wire setting and takes the layers' own values.
  At the tree stage it puts row 3's trunk output at 162.3 ps at SS, where sign-off reads the
  routed trunk at 182.8 ps, and the balance's delay buffers are not balanced again after routing;
  the routed skew meets sign-off's bound (run [ermera_cls_route_9](runs/ermera_cls_route_9.rst)).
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
  3,136 at the top in each draw. The layouts of release 2.1 and the derivative were judged by the default draw only.

- The derivative's top came out of its repairs with 26.3% SLVT cells, mostly repair buffers of the
  spine buses, and the ECO's last step gives RVT back to the cells with the most setup slack
  until 20.0% are SLVT (run [ermera_cls_large_route_4](runs/ermera_cls_large_route_4.rst)). The
  placement and the repairs after the tree still reach for SLVT first, and release 2.1's top does
  not use the step.
- The top's ECO buffers every partition output whose wire exceeds 17 fF, a bound set for release
  2.0's 20 fF load budget. The derivative's budget is 25 fF, so most of the 29 buffers that the
  ECO added to the derivative's top were not needed; the bound was not changed.
- The derivative partition's clock stage reports 30.7 ps of skew over its 416 port registers at
  SS, over the tree builder's 25 ps bound, while sign-off's set of 491 port registers spreads
  14.4 ps. The two sets were not compared.
- The derivative's first detailed route left a V5 cut-spacing violation, a write-data net's jog
  between the last two M6 tracks under a reserved band, which routing it again only moved (run
  [cls_pipe_large_route_1](runs/cls_pipe_large_route_1.rst)). The layout that signs off has none,
  but the crowding at the band edges stays.
- A partition reset of one rising edge, in the cycle in which a request retires, lets that
  retirement pulse `cfg_credit` after the sequencer's queue was cleared, in `cls_pipe` and
  `cls_pipe_large` alike. The interface specification asks for three rising edges or more, which
  the top's minimum reset gives every partition. It was seen in a bench outside the repository,
  where resets of two and three edges behaved, and no committed run resets a partition alone
  ([tb/pending](tb/pending), run [bench_large_2](runs/bench_large_2.rst)).
- The derivative's update protocol model holds queues and credits two words deep and checks
  starvation with one instance, to stay within five minutes
  ([doc/update_model.rst](doc/update_model.rst)). The liveness check of release 2.0's message
  model, that every request retires, passes in every run, because a starved instance counts as a
  pass, so it shows nothing; the derivative's model judges progress in runs that never starve.
- Mutants of the derivative survive its three draws at both levels: lost resets of registers
  that a cleared stage reloads, queue entry 3 loaded in cycles without a word or with every word,
  extra holds of `cfg_in`, a redundant term of the assembly, and a marker that nothing at the
  merge reads. No port of the top shows them within the specification, by reading of the RTL
  and not by proof ([tb/pending](tb/pending), run [bench_large_2](runs/bench_large_2.rst)). The
  nine further runs of the derivative's bench and the three of release 2.1's run in the sign-off
  command's coverage and mutants checks, which a release run does not count, and not in `make
  bench`, because the design files hold the command's limit of twelve runs.
- No run checks that a read to a starved instance gets the top's own packet after edge E+1028, or
  that a beat taken at the edge before the packet's first offer waits until the packet has been
  taken; a probe outside the repository showed both (interface specification, Responses and
  Status word).
- The four-state check simulates the RTL. The netlists are simulated in four states only by the
  scan shift runs.
- The derivative has no hand-off views, committed views or integration notes yet, and its
  sign-off configurations have no `[[rebuilt]]` views. Its partition's power and IR figures, like
  release 2.0's, rest on typical-only SRAM views.

## Using it

| Command | What it does |
| --- | --- |
| `make ci` | The continuous-integration checks: testbench, mutants and coverage at both levels of release 2.1 and of the derivative, release 2.1's netlists from the parameterized RTL, both vectors checks, the port, SRAM clock gate and SRAM enable checks of both designs, the four-state run of both tops (`ci-fourstate`), and every level through placement with its floorplan check, equivalence and early sign-off |
| `make bench` | Every testbench run |
| `make bench-ports`, `make bench-gates` | The partition's port check bound into every partition, and the SRAM clock gate check bound into every SRAM wrapper, over the testbench at both grades |
| `make vectors-check` | The reference model's self-test, and release 1.2's vectors written again into `build/vectors` and compared with `tests/cases/cls_vectors_eco1.hex` after its first line |
| `make vectors-check-large` | The same for the derivative's vectors, `tests/cases/cls_vectors_large.hex`, written by the model with the large parameters |
| `make release-netlists` | Synthesis of release 2.1's parameters, compared by sha256 with release 2.1's netlists |
| `make bench-enables` | The SRAM enable check bound into every level and partition, over the testbench of release 2.1 at both grades and of the derivative |
| `make bench-ports-large`, `make bench-gates-large` | The partition's port check and the SRAM clock gate check bound into the derivative |
| `make bench BENCH_DESIGN=designs/ermera_cls_large.json` | The derivative's testbench runs |
| `make model` | The Murphi models of the update protocol (not in CI) |
| `make place-cls_pipe`, `make place-ermera_cls` | The flow of each level through placement |
| `make place-cls_pipe_large`, `make place-ermera_cls_large` | The derivative's levels through placement, with `check-`, `early-`, `paths-` and `image-` targets of each, `abstract-cls_pipe_large` for the top's partition views and `ir-cls_pipe_large` for the placed partition's IR drop |
| `make views-cls_pipe_large`, `make final-ermera_cls_large` | The derivative's routed partition with its SS, TT and FF views and abstract, and its routed top, each to GDS |
| `make signoff-large` | The derivative's whole sign-off run of each level, the partition's first, and its own checks: paths, SLVT share, floorplan, SRAM enable, port and gate checks, vectors, power breakdown, netlist latency, scan shift, bus plan, flat timing, port budgets and IR sum |
| `make place-power` | The placed partition's power at the workload, at both grades |
| `make signoff` | Release 2.1's levels and then the derivative's (`signoff-release`, `signoff-large`), each with the four-state run of its top among its own checks (`bench-fourstate-release`, `bench-fourstate-large`). Release 2.1's part builds both levels from a clean checkout to GDS, the whole sign-off run of each level at each grade (`signoff/cls_pipe.toml`, `cls_pipe_1g3.toml`, `ermera_cls.toml`, `ermera_cls_1g3.toml`), the partition's before the top's, and then every own check: scan shift, SLVT share, floorplans, and at both grades the IR sum, flat timing, port budgets, netlist latency, testbench, port check and SRAM clock gate check, then the four-state run, the vectors, the bus plan, the hand-off views, the integration tables, the power breakdown and the placement power |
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
sizes and sha256. Each constraint view names the register clock pin that its port delays count
from, and sources no file (run [handoff_sdc_1](runs/handoff_sdc_1.rst)).
[doc/integration.rst](doc/integration.rst) gives what releases 2.1 and 2.0 change for the chip, the outline, the pin order of the north edge, the clock insertion, the port budgets, reset,
scan, power, the spare cells, the free M6 bands and the partition's budgets with their margins at
all eight copies, and [doc/bus_plan.rst](doc/bus_plan.rst) the bus plan and the pin order of the
partition's spine edge, which a script compares with the partition's abstract.

## RTL freeze

The RTL in `rtl/` was frozen at release 1.0. It changed after the freeze in commit `bba2b41`,
which registers the configuration channel at the top's ports (review finding R13), and for
release 2.0, which folds in release 1.2's merge rule and gives each SRAM its clock gate (review
findings P1 and P5). For release 3.0 the units take the parameters of the large-table derivative
(review findings D1, D3 and D4). Commits `6cc7d60` and `4cb9553` change the configuration decoder
of both tops, citing failing tests: a response is never taken by a management block that is ready
in every other cycle or in each cycle after a valid one, and the top's own status packet can lose
the flag that caused it (`test=alternate`, `test=follow` and `test=packet`, run
[bench_responses_1](runs/bench_responses_1.rst)). The partitions' RTL is unchanged, and `make
release-netlists` holds release 2.1's parameters to its netlists, the partition's being release
2.0's.

The derivative's RTL is frozen at commit `14b5762`, after its first routed pass. That commit is
the one RTL change that the pass called for: the read-back groups its levels by the derivative's
columns, because sign-off of run `cls_pipe_large_route_2` read -8.9 ps of setup and nine slews
over the limit on the row groups of release 2.0, each of which spanned the derivative's
partition. The function is unchanged, and release 2.0's netlists stay byte for byte. The
outlines at the freeze are in the plan (Large-table derivative, Outlines at RTL freeze): at most
59,234 um2 for `cls_pipe_large` and 559,706 um2 for `ermera_cls_large`, with channels at the
10 um limit. After the freeze an RTL change must cite a report, a review finding or a failing
test.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking, budgets and sizes, and the large-table derivative's section
- [doc/interface.rst](doc/interface.rst): ports, formats and behaviour at the ports
- [doc/integration.rst](doc/integration.rst): the integration notes, with the pin order, budgets and views handed over
- [doc/bus_plan.rst](doc/bus_plan.rst): every bus's stations, layers, repeaters and route length, and the pin order of the partition's spine edge, generated from the routed top
- [doc/bus_plan_large.rst](doc/bus_plan_large.rst): the same for the large-table derivative
- [doc/verification.rst](doc/verification.rst) and [doc/update_model.rst](doc/update_model.rst)
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers them
- [runs/](runs/): the table of runs and a record of each run that decided something
