cls_pipe route 1
================

The placed partition of placement 2 was taken through the clock tree, global and
detailed routing, a supply ECO, the final report, the GDS merge and the views for
the top. ``make views-cls_pipe`` builds all of it from the placed database, and
``make signoff-cls_pipe`` then runs the whole sign-off command. The fourth and
last sign-off run gave ``SIGNOFF PASS cls_pipe: 27 passed``. Placement itself was
not changed, and it still reads +65.2 ps and +11.3 ps at SS.

Clock tree
----------

The SRAMs' clock pins are taken off ``clk`` before the tree is built, so that the
tree builder balances the 2,066 flip-flops alone. Each SRAM then gets a buffer of
its own, a copy of the nearest leaf buffer of the free-running tree, driven from
that leaf buffer's input. The tree is bounded to 25 ps of skew and built from
LVT ``BUFx4``, ``BUFx8`` and ``BUFx12``, with clock wires estimated on M5. The
constraints are read again after the tree, so that the port budgets count from
the mean arrival, and setup and hold are repaired at SS and FF together with a
hold margin of 10 ps.

.. list-table:: Clock arrival at the 452 port registers after the tree
   :header-rows: 1

   * - Corner
     - Insertion, ps
     - Mean, ps
     - Skew, ps
     - Worst from mean, ps
   * - SS
     - 217.1 to 226.4
     - 219.8
     - 9.2
     - 6.5
   * - FF
     - 118.4 to 128.8
     - 121.7
     - 10.4
     - 7.0

Sign-off measured a port skew of 10.8 ps against its bound of 41.7 ps, a mean
latency of 208.3 ps at SS and a clock slew of 30.4 ps at TT.

Routing
-------

The first detailed route stopped with DRT-0073 on 13 ports. Every one of them was
an M6 pin that the floorplan had placed on or beside an M6 supply strap, since the
floorplan keeps pins out of the reserved bands only. The clock tree stage now
moves each such pin to the nearest free M6 track (14 of 83 M6 pins, by at most
0.45 um), and the next route had no port without access.

Global routing with the platform's adjustment of 0.25 left one track of overflow
on 9 gcell edges along the strip's east edge, where the nets from the strip enter
the SRAM field on M6. With 0.15 on every layer 2 edges on M6 were left, at
(16.0, 60.4) um, and with 0.05 on M6 still 2. M6 reaches no cell pins, so it now
keeps all its tracks (adjustment 0), with 0.15 on M2 to M5. The last global route
ends with no overflow on any layer, M6 at 24.5% of its tracks, and detailed
routing with no violation. The check of the reserved bands found no partition
metal on M6 inside them.

Sign-off
--------

The first run failed in six checks. The SRAM of level 8 had been hung on a leaf
net behind a clock gate, so equiv and rtl failed on its ``clk`` pin and the
workload failed on the final netlist, which also stopped power and ir. Two SRAMs
on one leaf net took 21 flip-flops' clock slew to 84.4 ps at TT against 60 ps.
Both were fixed by giving each SRAM its own copy of a leaf buffer on the
free-running tree. The check record also failed, because runs/signoff.csv had no
row yet; the later runs were made with ``--record``, which wrote it. The second
run failed in ir alone.

.. code-block:: text

   fail drop/VDD: 0.59429 % (at most 0.5), 4.16 mV at clkbuf_3_1__f_clk (34.29, 104.49)
   fail drop/VSS: 0.57671 % (at most 0.5), 4.04 mV at clkbuf_3_1__f_clk (34.29, 104.76)

Every node over 3.5 mV sat at the end of a row next to an SRAM keep-out, where
the first M5 strap that reaches the rails is up to 5 um away along 0.018 um rails.
The worst were clock buffers, which switch every cycle. The ECO stage moves every
clock buffer that lies between a row end and the row's first strap pair to that
pair, legalizes it with all other cells held, and reroutes its nets on the routed
database (65 buffers, 78 nets, no router violation). The ECO changed no other
check's verdict. Run 4 repeated the whole flow from global routing with the M6
adjustment at 0, and the ECO moved the same 65 buffers.

.. list-table:: Sign-off figures before and after the ECO
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3, after the ECO
     - Run 4
   * - Static drop VDD, %
     - 0.594
     - 0.435
     - 0.435
   * - Static drop VSS, %
     - 0.577
     - 0.423
     - 0.423
   * - Setup WNS SS, ps
     - +37.8
     - +36.4
     - +28.5
   * - Hold WNS FF, ps
     - +8.1
     - +6.6
     - +9.0
   * - Global route overflow, gcell edges
     - 2
     - 2
     - 0

.. list-table:: Routed partition, sign-off run 4
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup WNS, ps
     - +28.5
     - +114.4
     - +158.3
   * - Hold WNS, ps
     - +17.6
     - +14.0
     - +9.0

TNS is 0 at every corner in both modes. The router and the KLayout deck report no
violation (18,014 markers lie in rules that stock blocks break too). The power is
122.4 mW, of which 118.1 mW is the SRAMs at 2 mW each plus their Liberty. The
worst setup path runs from ``cfg_req_valid`` to ``u_update.request_select[10]``,
and the worst hold path at FF from ``cfg_req_data[76]`` into the request queue.

.. list-table:: Cells of the final netlist, without taps and fill
   :header-rows: 1

   * - Threshold
     - Cells
     - Share
   * - LVT
     - 637
     - 6.9%
   * - RVT
     - 8,361
     - 90.2%
   * - SLVT
     - 268
     - 2.9%

The 9,266 cells hold 2,066 flip-flops, 148 clock buffers and 966 hold buffers (365
after the tree and 601 after global routing).

Open
----

- Hold at FF is +9.0 ps inside the partition. Flat timing was not run, and hold
  in flat timing has read a few ps worse than in the partition alone.
- The 14 pins that the floorplan had placed on M6 straps are moved after
  placement. The floorplan should keep pins clear of the straps itself, which
  changes the placement, and the top must take its pin positions from the routed
  abstract.
- Slacks that touch the SRAMs rest on the SRAM's typical-only view with a 10%
  derate and are estimates, as are power and IR drop.
- The top has not been built from these views yet.
