# Ermera-CLS

Ermera-CLS is the ingress VLAN tag classifier of a 64-port 100GbE broadband aggregation switch,
built in ASAP7 for a 1.2 GHz clock. Eight copies of one hardened partition, `cls_pipe`, each
classify one pipe of eight ports at one 40-bit key per cycle, 9.6 G lookups/s in all. A key walks
a ten-level multibit trie with a 4-bit stride, one level per pair of 256x64 SRAMs, and a priority
merge chooses between the exact hit, the deepest range hit and the port default. The top level,
`ermera_cls`, stacks the partitions in four mirrored rows along a central spine and holds the key
and result port registers, the row stations and the in-band configuration decoder.

<img src="doc/images/ermera_cls_placed.png" width="240" alt="Placed top level"> <img src="doc/images/cls_pipe_placed.png" width="300" alt="Placed partition">

The design is **not signed off**. Both levels are placed at 833.3 ps and meet setup and hold at
the slow corner with ideal clocks; clock trees, routing, GDS and the full sign-off runs are open.

## Targets and results

Figures come from commit `951adf9` and the runs named in [runs/runs.csv](runs/runs.csv). Timing
figures rest on ideal clocks and on the SRAM's typical-only view, so they are estimates.

| Target | Specification | Measured | Status |
| --- | --- | --- | --- |
| Clock, setup at SS with OCV | 833.3 ps | partition +65.2 ps, top +13.7 ps at placement (`cls_pipe_place_2`, `ermera_cls_place_2`) | open: not routed |
| Hold at FF | met | +11.3 / +9.0 ps at SS at placement; FF not run | open |
| Clock uncertainty | 25 ps setup, 8 ps hold | in both levels' constraints | met in constraints |
| Key input delay | 330 ps | in the top's constraints, early sign-off passes | open: not routed |
| Result output delay | 415 ps | as above | open |
| Configuration delay | 455 ps both ways | as above | open |
| SLVT share | at most 25% of cells | partition 2.1%, top 1.4% at placement | met at placement |
| Partition outline | 3:2, short side on the spine, 52% start | 217.96 x 145.32 um, 52.0% | met |
| Top channels | at most 10 um | 5.04 um | met at placement |
| Static IR drop | 3% in all | not run | open |
| Lookups per cycle | 8 | 8.000 (testbench workload) | met in RTL |
| Latency | at most 30 cycles, equal for all | 27 cycles on every result, spread 0 (RTL) | met in RTL |
| Cells | partition about 22,000, top about 14,000 | 6,767 and 5,971 synthesized | recorded |

## Using it

| Command | What it does |
| --- | --- |
| `make ci` | The continuous-integration checks: testbench and mutants at both levels, the partition through placement with its floorplan check, equivalence and early sign-off, and the top through placement with its checks |
| `make bench` | Every testbench run |
| `make model` | The Murphi models of the update protocol (not in CI) |
| `make place-cls_pipe`, `make place-ermera_cls` | The flow of each level through placement |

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
