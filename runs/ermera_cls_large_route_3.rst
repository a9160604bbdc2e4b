ermera_cls_large route 3
========================

The derivative was built again in a build folder of its own at commit ``624ac6a``, whose top
timing ECO keeps 20 ps of setup margin in its last round, and the top was signed off whole with
``--record`` (``make signoff-ermera_cls_large``). The partition of this build equals that of run
``cls_pipe_large_route_3`` in its DEF, netlist and SPEF, and its sign-off report was copied from
that run. You can repeat both with::

   make views-cls_pipe_large signoff-cls_pipe_large final-ermera_cls_large signoff-ermera_cls_large

.. code-block:: text

   eco: routed, slow setup 22.8 hold 8.1, fast setup 193.2 hold 1.1
   eco: after round 1, slow setup 23.0 hold 20.3, fast setup 180.7 hold 9.5
   eco: after round 3, slow setup -15.7 hold 20.3, fast setup 180.7 hold 9.5
   eco: after the ECO, slow setup 19.3 hold 20.3, fast setup 180.7 hold 9.5

Sign-off
--------

``SIGNOFF FAIL ermera_cls_large (not signed off): 28 passed; failed: levels``. Every check of the
top's own passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Setup, func, SS
     - +7.3 ps, row 3's ``result_word[26]`` station to ``g_port[6].result_word[26]`` (was -3.2 ps)
   * - Hold, func and shift, FF
     - +9.5 ps, row 3's ``response_data[1]`` to ``key_word[4]``'s scan input
   * - Port skew, SS and FF
     - 17.8 and 26.1 ps over 868 port registers (at most 41.7)
   * - Slew, capacitance
     - worst 44.0 ps at a partition input (at most 65), 15.9 fF
   * - Static IR drop, TT, at the workload
     - 0.734% VDD, 0.623% VSS (at most 2.5%), at a clock buffer of row 1's stations
   * - Power, TT, the top's own cells
     - 13.36 mW (the partitions count in their own runs)
   * - Routing, LVS, DRC deck, equivalence, crossings
     - passed; the deck took 2,815 s of the run's 2,830
   * - Goals
     - 8 lookups per cycle, latency 27 cycles, spread 0
   * - Mutants, coverage
     - 30 of 30 and control 19 of 20 caught; lines 369 of 369, branches 124 of 124
   * - Final cells
     - 18,323 with 352 spares, SLVT 23.6%

The levels check failed because of how this run was set up:

.. code-block:: text

   fail cls_pipe_large: no run of its own has judged this GDS; see 'signoff help levels'

The partition's GDS of this build has the same size as the GDS that the copied report judged and
differs from it in 764 bytes, at the date fields of the library and structure records, while the
DEF, netlist and SPEF are equal. ``make signoff`` signs off
the partition in the same build before the top (run ``make_signoff_10``).

Worst paths
-----------

Sign-off's worst paths split into clocks, cells and wires (``make signoff-paths-large``, excerpt,
ps), and flat timing's, which splits cells from wires (run ``flat_timing_large_2``):

.. code-block:: text

   func  SS setup    +7.3  g_row[3].u_station.result_word[26]$_DFF_P_ -> g_port[6].result_word[26]$_SDFF_PP0_
         launch clock 570.5, capture clock 466.5, skew -104.0; pessimism removed +4.4; cells and wires 657.9;
         library -43.6, uncertainty -25.0
   func  FF hold     +9.5  g_row[3].u_station.response_data[1]$_DFF_P_ -> g_row[3].u_station.key_word[4]$_DFF_P_
         launch clock 351.7, capture clock 400.9, skew +49.2; pessimism removed -48.9; cells and wires 22.9;
         library +5.1, uncertainty +8.0

In the first, row 3's station is launched 104 ps after the north zone's register is captured.
Their clocks part at the trunk's root, about 500 ps before either register at SS (run
``ermera_cls_large_route_1``'s clock rows), so the derates fall on almost the whole insertion.
The hold path is a scan input inside row 3's station, behind a capture clock 49 ps later.
Flat timing's worst setup path at SS is another, +15.3 ps:

.. code-block:: text

   func slow setup: launch clock 546.1, capture clock 469.2, skew -76.9; external delay 455.0;
     cells 242.0 (hold buffers 207.2), wires 0.7; library -18.5, uncertainty -25.0

a configuration input into the decoder's register behind 207 ps of hold buffers, which hold
repair put on it.


In that run the levels check passed and the record check failed on one figure: this run had
recorded 13.36 mW, the top's own cells alone, because with its levels check failing sign-off did
not add the partitions, and ``make_signoff_10`` counts 488.76 mW with them. The row was written
again there, by the sign-off command.
