# Ermera-CLS

Ermera-CLS is the ingress VLAN tag classifier of a 64-port 100GbE broadband aggregation switch,
built in ASAP7 for a 1.2 GHz clock. Eight copies of one hardened partition, `cls_pipe`, each
classify one pipe of eight ports at one 40-bit key per cycle, 9.6 G lookups/s in all. A key walks
a ten-level multibit trie with a 4-bit stride, one level per pair of 256x64 SRAMs, and a priority
merge chooses between the exact hit, the deepest range hit and the port default. The top level,
`ermera_cls`, stacks the partitions in four mirrored rows along a central spine and holds the key
and result port registers, the row stations, the clock trunk and the in-band configuration
decoder.

<img src="doc/images/ermera_cls_routed.png" width="260" alt="Routed top level with the eight partitions">

**Closed:** both levels are signed off, and release 1.0 is cut from commit `98768ba`. In a clean
checkout, `make signoff` built both levels at commit `18547b6`, where both gave `SIGNOFF PASS`,
and finished at `98768ba` after a fix to its last step, the integration tables' generator. `make
handoff` then passed, and `signoff run --release` gave `SIGNOFF PASS` at both levels (runs
`make_signoff_2` and `release_1`). Flat timing across both levels, the two
levels' IR sum, every instance's latency in netlist simulation, the port budgets at all eight
copies, the bus plan, the hand-off views' read-back checks and the project's floorplan, scan and
threshold checks pass on the same layouts.
**Open:** no target of the specification and no check of the project is missed, and
[signoff/pending](signoff/pending) is empty. Paths through the SRAMs, power and IR rest on the
SRAM's typical-only view, and the DRC deck judges a sample of windows at each level (see Known
weaknesses).

## Targets and results

Figures come from the layouts of release 1.0, which `make signoff` built from a clean checkout
of commit `18547b6` (run `make_signoff_2`, the same layouts as run `ermera_cls_route_6` and
`cls_pipe_signoff_2`), with flat timing and the port budgets from run `flat_timing_4`. Paths
through the SRAMs, power and IR rest on the SRAM's typical-only view, so they are estimates.

| Target | Specification | Partition | Top | Flat, both levels |
| --- | --- | --- | --- | --- |
| Setup at SS, 0.63 V, 100 C, 5% OCV | 833.3 ps met | +28.5 ps | +13.0 ps | +11.5 ps |
| Hold at FF | met | +9.0 ps | +9.1 ps | +9.4 ps |
| Shift mode, setup and hold | met | met | met | +248.0 ps, +9.4 ps |
| Key input delay | 330 ps | station budget 500 ps | met (sign-off slack and sdc checks) | |
| Result output delay | 415 ps | station budget 500 ps | met | |
| Configuration delay | 455 ps both ways | station budget 500 ps | met, ports registered | |
| Partition port budgets, all eight copies | own budgets | | held; worst margins +32.8 ps (input max), +44.1 ps (input min), +2.7 fF (load), +10.1 ps (edge at FF) | |
| Port register skew | within sign-off's bound (41.7 ps) | 10.8 ps | 31.1 ps | |
| Clock insertion, `clk` pin to the port registers | reported | | 495.7 ps at SS, 301.1 ps at FF, trunk taps 94 to 221 ps at SS | |
| SLVT share | at most 25% of cells | 2.9% | 17.0% | |
| Partition outline | 3:2, short side on the spine, 52% start; at most 31,700 um2 | 217.96 x 145.32 um (31,666 um2), 52.0% | | |
| Top outline | channels at most 10 um; at most 317,100 um2 | | 486.4 x 636.9 um (309,789 um2), channels 5.04 um | |
| M6 free over each partition | a third of the tracks | 762 of 2,270 tracks | bands kept free edge to edge | |
| Static IR drop, SRAM at 2 mW | 3% per rail over both levels | 0.435% (VDD), 0.424% (VSS) | 0.606% (VDD), 0.659% (VSS) | sum 1.04% (VDD), 1.08% (VSS) |
| Lookups per cycle | 8 | | 8.000 (testbench workload) | |
| Latency | at most 30 cycles, equal for all | 23 at the partition | 27 on every instance, RTL and netlist | |
| Cells, as placed | estimates: 22,000 per partition, 14,000 at the top; plan, as corrected: about 15,000 per partition like for like | 9,266 without taps | 17,630 without taps | |
| SRAMs | 176 | 22 | 176 | |
| DRC and LVS | clean | clean | clean | |

The cell counts are smaller than the estimates because the logic around the SRAMs is smaller
than estimated; the plan (Size and level count) keeps ten levels and adds no logic to reach a
size.

## Known weaknesses

- The top's clock insertion is about 495 ps at SS, as it was with the tree builder's own tree,
  because row 3's trunk and the partition's own tree set it, and 5% OCV takes its share of it on
  every path between the north zone, the stations and the partitions. The trunk's delay chains
  scale a little less from SS to FF than the partition's tree, so the port registers spread by
  -15.9 to +16.6 ps about their mean at FF (run `ermera_cls_route_6`).
- The top still has a timing ECO stage on its routed database. The flow alone now meets setup
  (+18.8 ps at SS) and leaves +1.2 ps of hold at FF on extracted wires, and the ECO adds hold
  margin.
- The read response of each row now runs straight to the north zone, so rows 1 to 3 carry their
  own 130 bits up the spine: 69,109 um of wire against 46,371 um with the merge halfway down
  ([doc/bus_plan.rst](doc/bus_plan.rst)). A merge row by row would use less, but synthesis folds
  the four rows' merge into one gate a bit.
- In flat timing and the port budgets, the shift sessions hold the test enable of every clock gate
  at 0 against `scan_en`'s 1, because OpenSTA otherwise drops the gate's rising clock arc. No flat
  session times the `scan_en` net itself (run `flat_timing_3`).
- The partition keeps one surviving mutant, an inverted clock on one port default's clock gate,
  which no RTL simulation can see ([doc/verification.rst](doc/verification.rst)).
- The top's timing views are of the functional mode, and the shift mode is handed over as its
  constraints.
- The clock stage's own `port clocks` line counts only the configuration channel's port
  registers, because its search pattern misses the numbered key and result ports. The trunk
  report and the sign-off port skew check cover all of them. The script is left as it is because
  it is an input of the partition's clock stage.
- The DRC deck judges a sample of windows: 66 of 330 at the partition and 628 of 3,136 at the top
  in each draw. On the release layouts, two more draws at each level were clean as well
  (partition seeds 4 and 5, top seeds 2 and 3, run `release_1`); the overlap between draws was not
  counted.

## Using it

| Command | What it does |
| --- | --- |
| `make ci` | The continuous-integration checks: testbench, mutants and coverage at both levels, the partition through placement with its floorplan check, equivalence and early sign-off, and the top through placement with its checks |
| `make bench` | Every testbench run |
| `make model` | The Murphi models of the update protocol (not in CI) |
| `make place-cls_pipe`, `make place-ermera_cls` | The flow of each level through placement |
| `make signoff` | Both levels from a clean checkout to GDS, the whole sign-off run on each, and the project's own checks: scan shift, SLVT share, top floorplan, IR sum, flat timing, port budgets, netlist latency, the bus plan, the hand-off views and the integration tables |
| `make handoff` | The hand-off views of both levels in `build/handoff`, read back, with a manifest of their sizes and sha256 |
| `make handoff-views` | Copies the abstracts, timing views and constraints into `views/` |
| `make flat-timing`, `make port-budgets` | Flat timing of both levels, and the partition's budgets on the routed top |
| `make latency-netlist` | Every instance's latency in RTL and netlist simulation |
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

Release 1.0 hands over, for each level, the GDS, the LEF abstract, Liberty views at SS, TT and
FF, the final netlist, the SPEF and the constraints of the functional and shift modes, built by
`make handoff` into `build/handoff`. The abstracts, Liberty views and constraints are committed
in [views/](views/), and sign-off's rebuilt check holds them equal to the rebuilt ones;
[views/manifest.rst](views/manifest.rst) lists the GDS, netlists and parasitics with their sizes
and sha256 at the release commit. [doc/integration.rst](doc/integration.rst) gives the outline,
the pin order of the north edge, the clock insertion, the port budgets, reset, scan, power, the
free M6 bands and the partition's budgets with their margins at all eight copies, and
[doc/bus_plan.rst](doc/bus_plan.rst) the bus plan and the pin order of the partition's spine
edge, which a script compares with the partition's abstract.

## RTL freeze

The RTL in `rtl/` is frozen. It changed once after the freeze, in commit `bba2b41`, which
registers the configuration channel at the top's ports (review finding R13). An RTL change must
cite a report, a review finding or a failing test.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking, budgets and sizes
- [doc/interface.rst](doc/interface.rst): ports, formats and behaviour at the ports
- [doc/integration.rst](doc/integration.rst): the integration notes, with the pin order, budgets and views handed over
- [doc/bus_plan.rst](doc/bus_plan.rst): every bus's stations, layers, repeaters and route length, and the pin order of the partition's spine edge, generated from the routed top
- [doc/verification.rst](doc/verification.rst) and [doc/update_model.rst](doc/update_model.rst)
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers them
- [runs/](runs/): the table of runs and a record of each run that decided something
