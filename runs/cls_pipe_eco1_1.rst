cls_pipe ECO 1, run 1
=====================

ECO 1 (release 1.2) was applied to the routed release 1.1 partition, rebuilt by ``make`` with its
DEF, netlist and SPEF sha256 ``418cbf928782``, ``c0f4383c4e81`` and ``57f7d71f2220``. The stage
is ``flow/cls_pipe/eco1.tcl``, run by ``make eco-cls_pipe`` as the flow variant ``eco1``, followed
by the flow's final stage and GDS. Each try below ran in about 20 seconds on 4 threads, and the
last one repeated on 8 threads gave the same database byte for byte.

Gate mapping
------------

The stage found both hit registers, the 16 priority registers and the merge pins by query: 5
merge pins on ``range_hit``'s QN net (``_0992_``, four ``AND4x1`` and one ``INVx1``) and 7 on
``exact_hit``'s (``_0991_``, four ``AND4x1`` and three pins of one ``OA332x1``). Each hit's QN net
also feeds the next flip-flop's scan input, which stays on it.

.. code-block:: text

   eco1: exact takes cluster channel_1_0, 23.39 um from its registers
   eco1: range takes cluster channel_2_0, 38.80 um from its registers
   eco1: spare_channel_1_0_mux_0 AO22x1_ASAP7_75t_L (eco1_exact_zero_low,eco1_exact_zero_high,exact_hit,exact_hit) -> eco1_exact_valid_n
   eco1: 7 merge pins of exact_hit moved to eco1_exact_valid_n

The 14 spares and their nets are listed in the integration notes (Spare cells). The exact table
chose first because its hit had the smaller setup slack (238.2 against 248.6 ps at 769.2 ps).

Routing and layers
------------------

The first try destroyed the wires of all 34 touched nets and let the router draw them freely. It
closed with no violation, and only those 34 nets differed from the release DEF, but 10 of them
now ran on M6, so the M6 mask changed.

The second try passed ``-top_routing_layer M5`` to ``detailed_route``. The router then took every
net with wire on M6 as out of range and routed 2,352 nets anew:

.. code-block:: text

   [WARNING DRT-9675] 2352 nets have wire above the top routing layer and are routed anew.
   [INFO DRT-0199]   Number of violations = 64304.
   [ERROR RCX-0577] 1189 faults of the layout; no parasitics are kept.

It was stopped there. The third try held only the touched nets to M2 to M5, through the router's
own per-net command, which the make include names as a hook (``tools/eco_layers.tcl``). New M6 wire
was gone, but ``exact_entry[25]``'s net (``_0881_``) had run on M6 in the release, and destroying
its wire removed that M6 segment.

The last try keeps the wires of the 16 priority nets, which only gain a pin, and lets the router
add the branch. The 18 other nets, which lost pins or are new, are destroyed and drawn again. Every
net is held to M2 to M5 except ``_0881_``, whose released M6 wire stays. The router left no
violation, ``check_bands.py`` found no metal in the reserved M6 bands, and the M6 shapes of the
layout (17,287) and of ``_0881_`` are those of the release. The frozen check of sign-off then
gave:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 27 s
           pass base_layers: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass ports: 0 changes
           pass clock_tree: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=34

The two items not shown are the layers V5 and M6, which pass with no change. M1 to M5 and V1 to
V4 change. The ``layers`` key of the frozen table names the layers that the check holds unchanged,
so it lists V5 and M6; a first configuration that listed the changed layers failed with 25 to 34
changes on each of them.

Timing
------

``make eco-timing`` times both layouts at both grades on their own extracted parasitics. Slacks are
the worst through the named nets, setup at SS and hold at FF, in ps.

.. list-table::
   :header-rows: 1

   * - Through
     - Release 1.1, 1g2
     - ECO, 1g2
     - Release 1.1, 1g3
     - ECO, 1g3
   * - ``range_hit``, or its new gates, setup
     - +312.7
     - +152.9
     - +248.6
     - +88.8
   * - ``exact_hit``, or its new gates, setup
     - +302.3
     - +173.8
     - +238.2
     - +109.7
   * - The new gates, hold
     - none
     - +119.5
     - none
     - +119.5
   * - Whole partition, setup
     - +100.4
     - +100.3
     - +36.3
     - +36.2
   * - Whole partition, hold
     - +3.8
     - +4.0
     - +3.8
     - +4.0

The worst path through the new gates runs from ``range_entry[28]`` through the range table's
``AOI21``, ``NOR2`` and ``AO22`` and 42 um of ``eco1_range_valid_n`` to ``res_action[4]``. The
three gates and the longer wires cost about 160 ps on that path, which still leaves 88.8 ps at
769.2 ps, so no spare buffer was needed. Sign-off's own figures are in run ``make_signoff_6``.
