Power measure 2
===============

``make power-breakdown`` split the four sign-off runs of ``make_signoff_8``, release 2.0's layouts,
as run ``power_measure_1`` split release 1.2's. The workload is the same run, ``+test=workload
+seed=1`` over the whole run: 40,208 cycles at both grades (33,493.264 ns at 1.2 GHz and
30,919.952 ns at 1.3 GHz), with every pin annotated, 38,375 in the partition (38,072 in release
1.2, which had no SRAM gates) and 48,444 at the top (47,179). Release 2.0's placement was judged
first, in run ``power_place_1``, at 59.0 and 60.0 mW.

.. list-table:: Partition at the workload, mW
   :header-rows: 1

   * - Part
     - 1.2, 1.2 GHz
     - 2.0, 1.2 GHz
     - 1.2, 1.3 GHz
     - 2.0, 1.3 GHz
   * - SRAM clock pins
     - 71.044
     - 9.047
     - 76.957
     - 9.800
   * - SRAM cells, other pins and leakage
     - 3.034
     - 2.926
     - 3.051
     - 2.934
   * - SRAM power of the limits, 22 x 2 mW
     - 44.000
     - 44.000
     - 44.000
     - 44.000
   * - SRAM clock gates
     - none
     - 0.139
     - none
     - 0.150
   * - Clock buffers: the register tree, and in release 1.2 the SRAMs' own
     - 1.679
     - 1.272
     - 1.818
     - 1.378
   * - Flip-flops
     - 2.209
     - 2.205
     - 2.393
     - 2.388
   * - Other clock gates, other logic, hold buffers and spares
     - 0.592
     - 0.600
     - 0.640
     - 0.650
   * - Partition
     - 122.559
     - 60.189
     - 128.860
     - 61.299
   * - Goal of the specification
     - 
     - 98.0
     - 
     - 103.0

The SRAM clock pins fell from 71.0 to 9.0 mW at 1.2 GHz: each SRAM's pin now pulses only in the
cycles that enable it, and every SRAM's clocked share equals its enabled share, 6.2% to 21.2% of
the cycles, as in release 1.2. The 22 gates draw 0.14 mW, and in release 1.2 the SRAMs' own clock
buffers drew 0.51 mW, which is part of the fall in the clock buffers. The rest of the partition
barely moved, and the 44 mW that the limits add is now 73% of it.

.. list-table:: Block at the workload, mW
   :header-rows: 1

   * - Part
     - 1.2, 1.2 GHz
     - 2.0, 1.2 GHz
     - 1.2, 1.3 GHz
     - 2.0, 1.3 GHz
   * - Eight partitions, each counted with its own run
     - 980.472
     - 481.513
     - 1,030.880
     - 490.392
   * - Top's own logic
     - 12.043
     - 11.987
     - 13.038
     - 12.978
   * - Block
     - 992.515
     - 493.500
     - 1,043.918
     - 503.370
   * - Goal of the specification
     - 
     - 797.2
     - 
     - 838.3

The top's own logic is split by unit in the breakdown: at 1.2 GHz the buffers of placement and
repair draw 4.85 mW, the north zone's port registers 1.17 mW, the row stations 0.58 to 0.63 mW a
row, and the clock trunk and trees 2.33 mW. Its 2,405 hold buffers draw 0.43 mW, against 1,955 and
0.46 mW in release 1.2. The ECO's first round, which now repairs the partitions' input budgets, put
683 of them in (run ``ermera_cls_route_8``).

Every goal is met with room, so the breakdown names no further measure. Of what remains, the 44 mW
of the limits can't be saved, the SRAM cells' 2.9 mW is leakage and data pins, and the clock pins'
9.0 mW is what the workload's enables ask for. These figures rest on the SRAM's typical-only view,
which charges 1.345 pJ on every clock edge whether the SRAM is enabled or not, so they are
estimates, and a compiled SRAM's view would show a smaller saving for the same gates.
