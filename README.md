# Ermera-CLS

Ermera-CLS is the ingress VLAN tag classifier of a 64-port 100GbE broadband aggregation switch,
built in ASAP7 for a 1.2 GHz clock. Eight copies of one hardened partition, `cls_pipe`, each
classify one pipe of eight ports at one 40-bit key per cycle, 9.6 G lookups/s in all. A key walks
a ten-level multibit trie with a 4-bit stride, one level per pair of 256x64 SRAMs, and a priority
merge chooses between the exact hit, the deepest range hit and the port default. The top level,
`ermera_cls`, stacks the partitions in four mirrored rows along a central spine and holds the key
and result port registers, the row stations and the in-band configuration decoder.

<img src="doc/images/ermera_cls_routed.png" width="260" alt="Routed top level with the eight partitions">

**Closed:** the partition `cls_pipe` is signed off: its whole sign-off run gives `SIGNOFF PASS`
(run `cls_pipe_signoff_1`; [routed partition](doc/images/cls_pipe_routed.png)).
**Open:** the top `ermera_cls` is routed and merged to GDS, and its first whole sign-off run passes
function, logic, timing, routing, power, LVS and levels, but fails static IR drop (4.66% against
2.5%) and DRC (114 M4 spacing markers inside the partition copies), and has no record row yet. The design as a whole is
therefore **not signed off**. Flat timing across both levels, the bus plan table, the port
budgets against the routed top and the top's latency in netlist simulation are not done yet.
[signoff/pending](signoff/pending) lists every open item with its figure.

## Targets and results

Figures come from commit `9a263fe` and the runs named in [runs/runs.csv](runs/runs.csv):
`cls_pipe_signoff_1` for the partition and `ermera_cls_route_1` and `ermera_cls_signoff_1` for
the top. Paths through the SRAMs, power and IR rest on the SRAM's typical-only view, and the top
is timed by the partition's views, so they are estimates.

| Target | Specification | Partition (signed off) | Top (routed, not signed off) |
| --- | --- | --- | --- |
| Setup at SS, 0.63 V, 100 C, 5% OCV | 833.3 ps met | +28.5 ps | +12.1 ps |
| Hold at FF | met | +9.0 ps | +3.3 ps |
| Clock uncertainty | 25 ps setup, 8 ps hold | in the constraints, checked by sign-off | as for the partition |
| Key input delay | 330 ps | station budget 500 ps | met by sign-off's sdc and slack checks |
| Result output delay | 415 ps | station budget 500 ps | as above |
| Configuration delay | 455 ps both ways | station budget 500 ps | as above |
| Port register skew | within sign-off's bound | 10.8 ps | 22.4 ps |
| SLVT share | at most 25% of cells | 2.9% | 12.1% |
| Partition outline | 3:2, short side on the spine, 52% start | 217.96 x 145.32 um, 52.0% | |
| Top channels | at most 10 um | | 5.04 um |
| Static IR drop, SRAM at 2 mW | 0.5% partition + 2.5% top | 0.435% (VDD), 0.423% (VSS) | **4.661% (VDD), 4.615% (VSS): missed** |
| Lookups per cycle | 8 | | 8.000 (testbench workload, RTL and netlists) |
| Latency | at most 30 cycles, equal for all | 23 at the partition | 27 on every result, spread 0 (RTL) |
| Cells, as placed | partition about 22,000, top about 14,000 | 9,266 without taps | 14,255 without taps |
| DRC and LVS | clean | 0 markers, LVS clean | LVS clean; **114 M4.S.2 markers: missed** |

## Using it

| Command | What it does |
| --- | --- |
| `make ci` | The continuous-integration checks: testbench and mutants at both levels, the partition through placement with its floorplan check, equivalence and early sign-off, and the top through placement with its checks |
| `make bench` | Every testbench run |
| `make model` | The Murphi models of the update protocol (not in CI) |
| `make place-cls_pipe`, `make place-ermera_cls` | The flow of each level through placement |
| `make signoff` | The partition from a clean checkout to GDS and its views, the whole sign-off run on it, and the own checks of both levels (scan shift, SLVT share, top floorplan) |

The tests are run by `bash .ci/run`, which calls `make ci`.

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with its ASAP7
platform, OpenROAD, Yosys, Verilator and rumur. The tools that run synthesis, layout, the
four-state simulation and the equivalence check are listed in [tools/README.rst](tools/README.rst).
Only a `SIGNOFF PASS` of the sign-off command counts as signed off.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking, budgets and sizes
- [doc/interface.rst](doc/interface.rst): ports, formats and behaviour at the ports
- [doc/verification.rst](doc/verification.rst) and [doc/update_model.rst](doc/update_model.rst)
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers them
- [runs/](runs/): the table of runs and a record of each run that decided something
