cls_pipe_large placement 1
==========================

The derivative's partition was synthesized from the RTL of commit ``cd0334d`` and taken through
floorplan, scan swap, power grid, global placement, scan stitching and placement at 833.3 ps,
with 4 threads in a build folder of its own. You can repeat it with::

   make place-cls_pipe_large check-cls_pipe_large equivalence-cls_pipe_large early-cls_pipe_large
   make paths-cls_pipe_large abstract-cls_pipe_large image-cls_pipe_large
   make ir-cls_pipe_large LARGE_IR_ACTIVITY=RUN/activity/activity.tcl

Timing is at SS with ideal clocks, scan flip-flops and clock gates in place, 5% OCV, 10% on the
SRAMs and 25 ps of setup uncertainty. Both SRAMs have typical timing only, so paths through them
and every power and IR figure are estimates.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Cells, without the 22 SRAMs
     - 8,751, of which 2,400 flip-flops and 41 clock gates
   * - Cell area
     - 1,323.5 um2, and 29,494.1 um2 of SRAMs by their abstracts
   * - Threshold mix
     - LVT 29.3%, RVT 69.1%, SLVT 1.5% of cells

Each ``cls_level`` is kept whole, as in ``cls_pipe``. The 41 clock gates are the 22 SRAM gates
and 19 register gates.

Outline and floorplan
---------------------

The cells and SRAMs of the synthesis need (29,494.1 + 1,323.5) / 0.52 = 59,264.6 um2 at 52%. At
3:2 that is 198.77 um of height, which rounds to 736 rows of 0.27 um, 198.72 um, and a width of
1.5 x 198.72 = 298.08 um, 5,520 sites of 0.054 um. The die is 298.08 x 198.72 um (59,234.5 um2),
which the synthesis fills to 52.0%, against the plan's 298 x 199 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Place
   * - Spine strip, where the port registers are guided
     - x 0 to 18.19 um, full height
   * - Action tables, R0, pins facing the strip
     - x 18.19 um, exact table at y 57.36 um, range table at y 99.36 um
   * - North row, levels 0 to 4 east
     - y 114.72 to 198.72 um
   * - South row, levels 5 to 9 west
     - y 0 to 84 um, level 9 in the column of level 0
   * - Middle channel (sequencer, read-back)
     - y 84 to 114.72 um
   * - Pair slots
     - 52.63 um each, SRAM A MY west and SRAM B R0 east of a 19.19 um channel
   * - M6 bands, 259 tracks (16.576 um) each
     - y 6.064 to 22.640, 34.736 to 51.312, 147.440 to 164.016, 176.112 to 192.688 um
   * - Pins, west edge
     - 93 north of ``clk`` (key, reset, result), 162 south (configuration, scan), ``clk`` at 99.37 um

The four bands cover 1,036 of the 3,105 M6 tracks across the full width. Each row's two bands lie
at a quarter and three quarters of the part of the row that the tables leave clear, so that no
band lies over a table. The tables stand one above the other about the middle in a column of
their own, because a facing pair of them would need 50 um of width that the five slots don't
leave.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Cells, without 8,734 taps and end caps
     - 12,151, of which 224 spares, cell area 1,793.5 um2, utilization 52.8%
   * - Threshold mix
     - LVT 10.9%, RVT 78.9%, SLVT 10.2% of cells
   * - Scan chains
     - 8, of 303 to 304 flip-flops, 2,428 with the 28 spare flip-flops
   * - SRAM clock gates
     - 22, sized to ``ICGx8DC_ASAP7_75t_SL`` beside each SRAM's clock pin
   * - Setup, all paths
     - +43.5 ps, no failing endpoint
   * - Setup, paths between registers and SRAMs
     - +65.3 ps
   * - Hold, ideal clocks
     - +10.7 ps
   * - Global route
     - 36 tracks over capacity, all on M6, tightest gcell at 101%

Of the 3,649 cells that placement added, 2,838 are setup repair's buffers, 340 slew repair's and
remapped cells, 239 port buffers, 224 spares and 8 scan-out buffers, and about 250 cells of the
synthesis went. No hold buffer is in yet, since hold is repaired after the clock tree, so the
count is not yet like for like with the plan's estimate of 12,000 cells.

The worst paths, from ``make paths-cls_pipe_large`` in the functional mode with ``scan_en`` held
low, split into clock, cells and wires (ps):

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
     - Clock skew
     - Cells
     - Wires
     - Other
   * - Setup, ``cfg_req_data[75]`` to ``u_update.request_select[11]``
     - +43.5
     - 0 (ideal)
     - 204.5
     - 13.5
     - input delay 500.0, setup 46.7, uncertainty 25.0
   * - Setup, ``reset_n`` register to ``res_action[18]``
     - +65.3
     - 0 (ideal)
     - 612.0
     - 68.1
     - setup 62.9, uncertainty 25.0
   * - Hold, ``scan_in[7]`` to ``spare_strip_3_flop_1``
     - +10.7
     - 0 (ideal)
     - 18.9, cells and wires
     -
     - hold 0.2, uncertainty 8.0

The worst path is an input into the sequencer's request select, within the 308 ps that the 500 ps
input budget leaves. The worst path between registers is the reset's fan-out into the result
registers, and the first path from an SRAM (level 4's SRAM B) has +90.8 ps. No RTL path fails.

Port budgets
------------

The partition's budgets start from release 2.0's and follow the longer spine edge. The farthest
pin of a 199 um edge lies about 27 um further from its row's station than on the 145 um edge,
which is about 17 ps of wire at the plan's 80 ps for 130 um and about 5 fF at 0.19 fF/um.

.. list-table::
   :header-rows: 1

   * - Budget
     - Release 2.0
     - cls_pipe_large
     - Reason
   * - Input, maximum
     - 470 ps
     - 500 ps
     - 467 ps taken by release 1.0's top, plus 17 ps. Inside, 833.3 - 25 - 500 = 308 ps are left,
       against 274 ps at 769.2 ps in release 2.0.
   * - Output, maximum
     - 380 ps
     - 400 ps
     - 282 ps taken by release 1.0's top, plus 17 ps. Inside, 408 ps are left.
   * - Input and output, minimum
     - 30 and -40 ps
     - 30 and -40 ps
     - Set by clock-to-output, station hold and skew, which a longer wire does not shorten
   * - Load, driver
     - 20 fF, ``BUFx4_ASAP7_75t_R``
     - 25 fF, ``BUFx4_ASAP7_75t_R``
     - About 127 um of spine and edge wire and a station pin

Both constraint files and ``signoff/cls_pipe_large_ports.toml`` hold these figures.

Static IR drop
--------------

``make ir-cls_pipe_large`` solves both rails of the placed grid at TT with every M6 node as a
source, each SRAM at its view's power plus the limits' 2 mW, and the cells at the workload's
activity. No sign-off run of the partition exists yet, so the activity came from a scratch copy
of ``signoff/cls_pipe_large.toml`` whose ``files.def`` names the placed DEF, run with
``--only power``. Its testbench run on the placed netlist (``+test=workload +seed=1``, 42 us)
wrote the activity, and its power step then stopped, as expected on an unrouted layout::

   ERROR power        0 of 1 items passed, 137 s
           error run: extraction found no routed net; see .../parasitics/SS.log

The activity named all 54,960 pins of the placed netlist. With cls_pipe's M5 straps at 5.4 um
the first placement dropped 0.534%, over the partition's 0.5% share, at the north row's level
SRAMs. Each 256x128 SRAM feeds its 84 um height through the three VDD straps over it, so the M5
straps now stand at 2.7 um, which halved the drop. A first grid with the bands at a quarter and
three quarters of each row put the top of the range table and the foot of the exact table under
a band, and the worst node was then at the tables, whose current is twice as dense per um as a
level SRAM's.

.. list-table::
   :header-rows: 1

   * - Grid
     - Power
     - VDD
     - VSS
     - Worst node
   * - Bands at row quarters, M5 at 5.4 um
     - default activity 0.1, 105.1 mW
     - 1.287%
     - 1.279%
     - range table
   * - Bands clear of the tables, M5 at 5.4 um
     - default activity 0.1, 105.5 mW
     - 0.877%
     - 0.871%
     - level 7 SRAM A
   * - Bands clear of the tables, M5 at 5.4 um
     - workload, 57.8 mW
     - 0.534%
     - 0.531%
     - level 0 SRAM B
   * - This run, M5 at 2.7 um
     - workload, 57.8 mW
     - 0.261%
     - 0.257%
     - level 0 SRAM B

The workload's 57.8 mW is 13.8 mW of cells and SRAM views and 44 mW that the limits add. The
check fails above the share: a scratch session that built this placement's grid again with the
5.4 um straps and ran the same script printed ``place ir: FAIL, VDD and VSS over the partition's
share`` and exited 1.

Checks
------

The flow's placed checks (constraints that match nothing, unconstrained endpoints, macros,
supplies) passed, and ``scripts/check_floorplan_large.py`` passed every item: outline and 52.0%,
the ten level pairs in walk order with A in MY west and B in R0 east of each channel, both tables
in R0 facing an 18.19 um strip, four bands of at most 16.576 um with two over each SRAM row, no
cell in an SRAM keep-out, 256 signal pins on the west edge in release 2.0's group order, layers,
the M6 reservation, eight balanced chains and the spare cells. On a copy of the placed DEF with
the exact table turned MY and the top band's blockage removed, it failed four items and exited 1::

   FAIL  u_pipe.u_exact_table.u_macro (MY) faces the pin edge across a strip of 18.19 um, west of the level SRAMs
   FAIL  3 full-width M6 bands, at least 4 planned
   FAIL  1 bands over the SRAM row at 114.720 to 198.720 um, 2 planned
   FAIL  777 of 3105 M6 tracks lie under full-width routing blockages

The placed netlist is equivalent to the RTL (``scan_en`` held low, ``scan_out`` left out, both
SRAMs compared at their pins, 8 s). ``cls_pipe``'s floorplan check, whose layout checks the
derivative's check now shares, printed the same lines as before on a placement of ``cls_pipe``.

The early sign-off run of ``signoff/cls_pipe_large.toml`` on the placed DEF gave SIGNOFF PARTIAL,
the best verdict of an early run, with 15,780 endpoints timed::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    2 of 2 items passed, 5 s
   PASS  exceptions   3 of 3 items passed, 41 s
   PASS  constrained  19 of 19 items passed, 41 s
   PASS  sdc          20 of 20 items passed, 41 s

The views for the top (``make abstract-cls_pipe_large``) are a 298.08 x 198.72 um abstract with
258 pins and the four bands free on M6, and slow and fast timing views, each written in a
session of its own, with 142 data inputs limited to 65 and 31.5 ps of transition.

A second build from an empty folder gave the same netlist and placed DEF (sha256
``9762c4b7d845`` and ``10428913c8dd``), and took 68 s from synthesis through the floorplan check,
the early run and equivalence.

Not done here: the clock tree, hold at FF, routing, the shift mode's slack and the sign-off IR
on extracted wires. The 36 M6 tracks over capacity lie inside the bands, where wires that cross a
SRAM east to west have no layer, and must be gone after routing.

The derivative's flow was then joined with release 2.0's scripts (floorplan, power grids, global
placement step, placement report, partition views, placement and equivalence recipes). A build
of both derivative levels from an empty folder at commit ``e63425c`` gave the same placed DEFs
(``cls_pipe_large`` ``10428913c8dd``, ``ermera_cls_large`` ``ca6a23428d80``), placed netlists,
abstract and timing views, and the same summary lines, and release 2.0 rebuilt there with its
released sha256 at both levels.
