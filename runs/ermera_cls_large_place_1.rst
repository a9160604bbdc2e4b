ermera_cls_large placement 1
============================

The derivative's top was synthesized with the eight ``cls_pipe_large`` partitions as black boxes
and taken through floorplan, scan swap, power grid, global placement, scan stitching, setup repair
and placement at 833.3 ps, with 4 threads. The partitions are hard macros from the abstract and
timing views of the placed ``cls_pipe_large`` (run ``cls_pipe_large_place_1``), built in the same
build folder. The run was made at commit ``4dd7093`` and repeated at ``cf09913`` with the same
placed DEF (sha256 ``ca6a23428d80``). A second build from an empty folder gave the same DEF too.
You can repeat it with::

   make place-ermera_cls_large check-ermera_cls_large paths-ermera_cls_large BUILD=build/top_pd
   make early-ermera_cls_large equivalence-ermera_cls_large BUILD=build/top_pd
   make sources-ermera_cls_large image-ermera_cls_large BUILD=build/top_pd

Timing is at SS in the functional mode, with ``scan_en`` held low, ideal clocks, scan flip-flops
and clock gates in place, 5% OCV and 25 ps of setup uncertainty. Wires are estimated from the
placement with the platform's average layer. The partitions' views come from a placed partition
whose SRAMs have typical timing only, so every figure here is an estimate.

Floorplan
---------

The floorplan is release 2.0's, taken from ``flow/ermera_cls`` by the derivative's settings, and
the die follows from the partition's abstract, 298.08 x 198.72 um. Two partitions and a spine of
at least 50 um across give an east column at 348.48 um, the next multiple of the 0.576 um grid, so
the spine is 50.40 um wide and the die 646.596 um, a whole number of sites. Four rows at a pitch
of 203.904 um (198.72 um and at least 5 um of channel, on the 0.192 um grid) start 0.576 um above
the south edge, so the north zone starts at 811.008 um, and 40 um more, rounded up to whole rows,
give 851.04 um. The die is 550,279 um2. The plan's 648 x 866 um took channels of 10 um.
``make image-ermera_cls_large`` draws the placed DEF in ``doc/images/ermera_cls_large_placed.png``.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Die
     - 646.596 x 851.040 um
   * - Spine
     - 50.400 um between the west partitions and the east column
   * - Channels between stacked partitions
     - 5.184 um, no rows and no cells
   * - North zone
     - 40.032 um deep, every one of the 1,015 signal pins on its edge, ``clk`` at the centre
   * - Partition rows (y of lower edge)
     - 612.288, 408.384, 204.480, 0.576 um, MY copies west and R0 copies east
   * - M6 bands per partition (from its lower edge)
     - 6.064 to 22.640, 34.736 to 51.312, 147.440 to 164.016, 176.112 to 192.688 um, 1,036 of
       3,105 tracks, each blocked on M6 from the west edge to the east edge
   * - Bumps
     - 413, each rail 50 um apart, 12 source points each (2,652 VDD and 2,304 VSS points)

Cells
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesis
     - Placement
   * - Cells, without taps and fill
     - 6,613
     - 15,196, with 352 spares (2.3%)
   * - Flip-flops
     - 2,871
     - 2,915, with 44 spares
   * - Cell area
     - 1,095.1 um2
     - 2,122.7 um2, 3.2% of the north zone and spine
   * - SLVT share
     - 1.1%
     - 20.4%

The placed count is three quarters of the plan's estimate of 20,000 cells and a little over half
of the locked ceiling of 28,000. The clock tree and the hold buffers are still to come.

Timing
------

The report (``3_6_top_timing.rpt``) sorts the paths by where they run::

   Paths                             Slack, ps  Failing
   key ports to port registers           142.7        0
   port registers to result ports         75.6        0
   configuration ports in                262.9        0
   configuration ports out               105.8        0
   stations to partitions                194.2        0
   partitions to stations                285.1        0
   within the north zone                  93.6        0
   north zone to row 3 stations           97.6        0
   row 3 stations to north zone           90.9        0

   setup worst slack 75.6 ps, total negative slack 0.0 ps, 0 failing endpoints
   hold worst slack 20.7 ps, 0 failing endpoints

``make paths-ermera_cls_large`` gives the hops of every row, from the port registers of the row's
two instances to the row's stations and back:

.. list-table::
   :header-rows: 1

   * - Row
     - Key setup, ps
     - Key hold, ps
     - Result setup, ps
     - Result hold, ps
   * - 0
     - 550.6
     - 124.1
     - 375.7
     - 151.4
   * - 1
     - 286.2
     - 316.1
     - 250.3
     - 282.6
   * - 2
     - 158.4
     - 404.6
     - 134.5
     - 425.3
   * - 3
     - 115.6
     - 449.7
     - 127.0
     - 493.9

The path split (``paths.txt``, ideal clocks, so no clock skew) of the worst paths:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack, ps
     - Cells, ps
     - Wires, ps
     - Setup or hold, ps
     - Uncertainty, ps
   * - Setup: ``g_port[3].result_word[3]`` to ``res3_action[1]``, with 415 ps outside
     - +75.6
     - 244.8
     - 72.9
     - 0.0
     - 25.0
   * - Hold: ``cfg_in_data[61]`` to ``u_decoder.port_data[61]``
     - +20.7
     - 28.3, cells and wires
     -
     - -0.4
     - 8.0
   * - Key hop, row 3: ``g_port[7].key_word[5]`` to ``g_row[3].u_station.key_word[57]``
     - +115.6
     - 481.5
     - 148.1
     - 63.1
     - 25.0
   * - Result hop, row 3: ``g_row[3].u_station.result_word[35]`` to ``g_port[6].result_word[35]``
     - +127.0
     - 485.7
     - 157.3
     - 38.0
     - 25.0

The key hop to row 3 runs 634 um between its registers, through seven buffers and an inverter,
and the result hop 645 um through nine cells. Both meet at the slow corner with over 110 ps to
spare, so the second station per row is not needed at placement. The worst hops to and from row
3 are the configuration request word (+97.6 ps) and the read response into the decoder's merge
(+90.9 ps). The clock tree will add skew between the north zone and the row 3 stations, which
these margins must cover.

Cause and fix
-------------

With the flow's repair for slew alone after global placement, the buffers on the row 3 hops were
weak, and the hops missed. Setup repair at placement (``flow/ermera_cls_large/resize.tcl``) mends
them, but a repair buffer on a fenced register's net joins that register's group wherever it
stands. On a row 3 station's response bit, the repair put its last buffer before the decoder's
merge at y = 728.4 um, in the group of the row 3 west fence, and the legalizer pulled it 530 um
back to the fence, at y = 199.0 um::

   1   84.3  127.3   91.3  497.1 v rebuffer2469/Y (BUFx3_ASAP7_75t_SL)
   1  109.5  264.0  858.0 1355.1 v rebuffer2467/Y (BUFx3_ASAP7_75t_R)
   1    0.9  174.1 1014.5 2369.6 v _10062_/Y (AND4x1_ASAP7_75t_SL)
   max displacement          533.9 u

A buffer that stands outside its fence now leaves the group, and one that stands inside a fence
joins it, so none is pushed out along the spine either. That second kind was seen on the netlist
of the RTL before its commit, where buffers that the repair had put in the row 3 east fence were
pushed up to 175 um north out of it, and paths from the stations to the partitions missed by up
to 84.2 ps. On this run's netlist it changes little.

The variants below were placed from this run's global placement, on the same netlist, with only
the repair after it changed. The largest displacement left (240 um) is that of four port buffers
of ``scan_out[31:28]``, which the global placer put over ``u_pipe3`` and the legalizer moved to
the spine beside it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slew only
     - Setup repair
     - Buffers leave foreign fences
     - Buffers also join their fences
     - Repair without threshold swaps first
   * - Setup WNS, ps
     - -208.0
     - -1,652.8
     - +76.9
     - +75.6
     - +63.8
   * - North zone to row 3 stations, ps
     - -30.2
     - -651.8
     - +98.0
     - +97.6
     - +94.6
   * - Row 3 stations to north zone, ps
     - -208.0
     - -1,652.8
     - +91.9
     - +90.9
     - +84.9
   * - Largest legalizer move, um
     - 239.6
     - 533.9
     - 239.6
     - 239.6
     - 239.6
   * - SLVT share
     - 19.4%
     - 20.4%
     - 20.4%
     - 20.4%
     - 21.0%

The fourth column is the committed flow. On the netlist of an earlier RTL, one full repair had
taken 24.7% SLVT, and a repair without threshold swaps ahead of it was tried to lower that. On
this netlist it gives more SLVT and less slack, so it was dropped.

Checks
------

``make check-ermera_cls_large`` passed every item of ``scripts/check_top_floorplan.py`` (0
failures): the eight partitions in their rows and orientations, the channels and that no cell
stands in one, every station in the spine beside its row, every north-zone register in the north
zone, all pins on the north edge on their partitions' side, the four bands blocked edge to edge
with no power metal on them, signals to M7 and power on M8 and M9, chains 64 to 71 (longest 366
flip-flops) with their polarities and no chain ending on the synchronizer's first stage, the 352
spare cells tied and the 44 spare flip-flops stitched, and ``scan_en`` reaching 2,915 scan
flip-flops, 16 clock gates and the 8 partitions through 186 buffers. The check takes the
partition's module with ``--partition``, and was seen failing on bad copies of this run's DEF: with
``u_pipe5`` mirrored (1 failure), with a row 1 station register moved into the channel below row
0 (3 failures), and without ``--partition``, so that the abstract has no ``cls_pipe`` (it stops
with a FAIL line, exit 1).

The path split now reads an ideal clock's capture pin, which shows only its time. It was seen
failing on a copy of the key hop's report with one buffer's line cut to its time (exit 1).

``make equivalence-ermera_cls_large`` proved the placed netlist equal to the RTL, with the eight
partitions as black boxes compared at their pins and ``scan_en`` held at 0. The same job was seen
failing (not equivalent, exit 1, first at ``cfg_in_ready``) on a copy of the placed netlist with
one AND4 gate (``_08277_``) turned into an OR4.

In a session of its own on ``3_place.odb``, ``check_power_grid`` found every shape of VDD and of
VSS connected. The IR check was not run.

``signoff run signoff/ermera_cls_large.toml --early`` on the placed DEF gave ``SIGNOFF PARTIAL``
with lock, placement (taps of all 15,196 cells), constrained, exceptions and sdc passed. With no
partition view at the configuration's path, the paths into and out of the partitions were not
judged. A second run with ``-D build_dir`` at a folder holding the placed partition's abstract,
slow and fast views and a typical view written from the same database gave the same verdict with
14,616 endpoints timed and ``rst_n`` bound by its ``set_max_delay`` alone.

What failed or was not checked
------------------------------

* No clock tree, trunk, routing, DRC, IR drop or power, and no hold at the fast corner. Release
  2.0's clock stage finds the partition's views by the name ``cls_pipe``
  (``flow/ermera_cls/clock_balance.tcl``), so the derivative's clock stage needs settings of its
  own.
* The shift mode was timed only by the early run's constraint checks, not for slack.
* The SLVT share (20.4%) leaves 4.6 points to the limit for the clock tree, hold repair and the
  timing ECO.
* The path split counts the uncertainty into the capture clock of a path to an output port (the
  setup line in ``paths.txt`` shows a capture clock of -25.0 ps), as it did before. The table above
  gives the parts from the report.
* Global routing of the placement overflows by 8 tracks, 6 on M3 and 2 on M5.

The derivative's flow was then joined with release 2.0's scripts (floorplan, power grids, global
placement step, placement report, partition views, placement and equivalence recipes). A build
of both derivative levels from an empty folder at commit ``e63425c`` gave the same placed DEFs
(``cls_pipe_large`` ``10428913c8dd``, ``ermera_cls_large`` ``ca6a23428d80``), placed netlists,
abstract and timing views, and the same summary lines, and release 2.0 rebuilt there with its
released sha256 at both levels.
