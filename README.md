# Ermera-CLS

Ermera-CLS is the ingress VLAN tag classifier of a 64-port 100GbE broadband aggregation switch,
built in ASAP7 for a 1.2 GHz clock. Eight copies of one hardened partition, `cls_pipe`, each
classify one pipe of eight ports at one 40-bit key per cycle, 9.6 G lookups/s in all. A key walks
a ten-level multibit trie with a 4-bit stride, one level per pair of 256x64 SRAMs, and a priority
merge chooses between the exact hit, the deepest range hit and the port default. The top level,
`ermera_cls`, stacks the partitions in four mirrored rows along a central spine and holds the key
and result port registers, the row stations and the in-band configuration decoder.

<img src="doc/images/ermera_cls_routed.png" width="260" alt="Routed top level with the eight partitions">

**Closed:** both levels are signed off. The whole sign-off run of each gives `SIGNOFF PASS`:
`cls_pipe` in run `cls_pipe_signoff_3` and `ermera_cls` in run `ermera_cls_signoff_5`, whose figures are
recorded in [runs/signoff.csv](runs/signoff.csv). Flat timing across both levels, the two levels'
IR sum, every instance's latency in netlist simulation, the bus plan and the project's floorplan,
scan and threshold checks pass on the same layouts. The RTL is frozen.
**Open:** no target of the specification and no check of the project is missed, and
[signoff/pending](signoff/pending) is empty. Paths through the SRAMs, power and IR rest on the
SRAM's typical-only view, the DRC deck judges a sample of windows at each level, and the top meets
timing only through the scripted ECO stage on its routed database (run `ermera_cls_route_4`).
`make signoff` from a clean checkout of commit `a621545` rebuilt both levels to the same layouts
and passed every check in 44 minutes (run `make_signoff_1`).

## Targets and results

Figures come from commit `2289e79` and the runs named in [runs/runs.csv](runs/runs.csv):
`cls_pipe_signoff_3` for the partition, `ermera_cls_signoff_5` for the top, `flat_timing_2` for flat timing
and `port_budgets_2` for the partition's budgets on the routed top. Paths through the SRAMs, power
and IR rest on the SRAM's typical-only view, so they are estimates.

| Target | Specification | Partition | Top | Flat, both levels |
| --- | --- | --- | --- | --- |
| Setup at SS, 0.63 V, 100 C, 5% OCV | 833.3 ps met | +28.5 ps | +12.6 ps | +16.1 ps |
| Hold at FF | met | +9.0 ps | +7.1 ps | +8.0 ps |
| Shift mode, setup and hold | met | met | met | +275.7 ps, +8.0 ps |
| Key input delay | 330 ps | station budget 500 ps | met (sign-off slack and sdc checks) | |
| Result output delay | 415 ps | station budget 500 ps | met | |
| Configuration delay | 455 ps both ways | station budget 500 ps | met | |
| Partition port budgets, all eight copies | own budgets | | held; worst margins +7.5 ps (input min), +3.7 fF (load), +9.2 ps (edge at FF) | |
| Port register skew | within sign-off's bound | 10.8 ps | 14.9 ps | |
| SLVT share | at most 25% of cells | 2.9% | 13.2% | |
| Partition outline | 3:2, short side on the spine, 52% start | 217.96 x 145.32 um, 52.0% | | |
| Top channels | at most 10 um | | 5.04 um | |
| M6 free over each partition | a third of the tracks | 762 of 2,270 tracks | bands kept free | |
| Static IR drop, SRAM at 2 mW | 3% per rail over both levels | 0.435% (VDD), 0.423% (VSS) | 0.630% (VDD), 0.693% (VSS) | sum 1.06% (VDD), 1.12% (VSS) |
| Lookups per cycle | 8 | | 8.000 (testbench workload) | |
| Latency | at most 30 cycles, equal for all | 23 at the partition | 27 on every instance, RTL and netlist | |
| Cells, as placed | partition about 22,000, top about 14,000 | 9,266 without taps | 15,275 without taps | |
| DRC and LVS | clean | clean | clean | |

## Known weaknesses

- The top meets timing only through the timing ECO stage on its routed database. Each change of
  the partition's views gave the flow a new clock tree and new misses (run `ermera_cls_route_4`).
  The decoder's parity registers take the byte parities of `cfg_in_data` as it arrives, which
  leaves their input paths a window of about 180 ps at SS.
- The read-response merge of the four rows is placed at y = 342 um, so row 0's response runs down
  the spine and back ([doc/bus_plan.rst](doc/bus_plan.rst)). It meets timing but wastes wire.
- Flat timing reads run-time copies of the kit's sequential Liberty files with the clock gate's
  arc condition removed, so that the shift mode keeps its checks in OpenSTA (run `flat_timing_1`).
- The partition keeps one surviving mutant, and the testbench accepts the reset assertion one edge
  later than the interface specification states for results and responses
  ([doc/verification.rst](doc/verification.rst)).

## Using it

| Command | What it does |
| --- | --- |
| `make ci` | The continuous-integration checks: testbench, mutants and coverage at both levels, the partition through placement with its floorplan check, equivalence and early sign-off, and the top through placement with its checks |
| `make bench` | Every testbench run |
| `make model` | The Murphi models of the update protocol (not in CI) |
| `make place-cls_pipe`, `make place-ermera_cls` | The flow of each level through placement |
| `make signoff` | Both levels from a clean checkout to GDS, the whole sign-off run on each, and the project's own checks: scan shift, SLVT share, top floorplan, IR sum, flat timing, port budgets, netlist latency and the bus plan |
| `make flat-timing`, `make port-budgets` | Flat timing of both levels, and the partition's budgets on the routed top |
| `make latency-netlist` | Every instance's latency in RTL and netlist simulation |
| `make bus-plan`, `make ir-sum` | The bus plan document from the routed top, and the two levels' IR drops added |

The tests are run by `bash .ci/run`, which calls `make ci`.

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with its ASAP7
platform, OpenROAD and OpenSTA, Yosys, Verilator, KLayout and rumur. The tools that run
synthesis, layout, simulation and the equivalence check are listed in
[tools/README.rst](tools/README.rst). Only a `SIGNOFF PASS` of the sign-off command counts as
signed off.

## RTL freeze

The RTL in `rtl/` is frozen. It has not changed since commit `d847aab`, and both levels sign off
on it. From now on an RTL change must cite a report, a review finding or a failing test.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking, budgets and sizes
- [doc/interface.rst](doc/interface.rst): ports, formats and behaviour at the ports
- [doc/bus_plan.rst](doc/bus_plan.rst): every bus's stations, layers, repeaters and route length, and the pin order of the partition's spine edge, generated from the routed top
- [doc/verification.rst](doc/verification.rst) and [doc/update_model.rst](doc/update_model.rst)
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers them
- [runs/](runs/): the table of runs and a record of each run that decided something
