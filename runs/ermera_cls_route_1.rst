ermera_cls route 1
==================

The top was placed again from the views of the routed partition (run ``cls_pipe_route_1``) and
taken through the clock tree, global and detailed routing, fill, the final report and the GDS
merge. You can repeat it with::

   make views-cls_pipe
   make place-ermera_cls check-ermera_cls final-ermera_cls image-routed-ermera_cls

The top takes the routed partition's abstract and timing views once all of them exist, and the
views of the placed partition otherwise, which is what CI places with. The last run gave no
router violation, and the sign-off command passed every check that it was asked to run:
placement, routing, macros, grid, slack, clocks, electrical, sdc, constrained and exceptions.
Slacks rest on the partition's timing views and its SRAM model, which has typical timing only, so
they are estimates.

Placement
---------

The routed partition's pins lie within 0.45 um of the placed ones, and the die, spine, channels
and bands came out as in placement 2. With the routed views, placement timing with ideal clocks
read about 10 ps better in setup and 13 ps better in hold.

.. list-table::
   :header-rows: 1

   * - Figure, SS, ideal clocks
     - Placement 3, placed views
     - This run, routed views
   * - Setup WNS, ps
     - +13.7
     - +23.7
   * - Hold WNS, ps
     - +9.2
     - +22.6
   * - Worst group
     - Within the north zone
     - North zone to row 3 stations

Clock tree
----------

The tree builder reads the partitions' clock insertion from the ``max_clock_tree_path`` arcs of
their views (208 to 251 ps at SS, by input slew) and taps their ``clk`` pins that much earlier than
the top's own registers. Its tree runs down the middle of the spine from the ``clk`` pin at the
centre of the north edge. Each partition's ``clk`` pin has a leaf buffer of its own at the spine's
centre line, level with the pin, and the two leaves of a row share one driver, so both stubs are
about 25 um long. The constraints are read again after the tree, and setup and hold are repaired
at SS and FF, with the partition's fast view in the fast corner.

.. code-block:: text

   CTS-0901  Latency 289.6 - 532.3 ps, skew 242.7 ps, largest slew at a register 50.4 ps, wire 6100 um
   clock rows: slow row3 332 registers, 504.4 to 513.8, mean 510.6 ps, u_pipe6 pin 315.7 port registers 535.5 (+24.9)

The partition's port registers are taken as its ``clk`` pin's arrival plus the mean insertion
that its own run measured (219.8 ps at SS, 121.7 ps at FF).

.. list-table:: Mean clock arrival after the tree and repair, ps
   :header-rows: 1

   * - Group
     - SS
     - FF
   * - North-zone registers
     - 509.9
     - 312.8
   * - Row 0 stations, partition port registers
     - 512.7, 507.2 and 508.7
     - 316.5, 305.0 and 306.5
   * - Row 1 stations, partition port registers
     - 514.2, 529.9 and 529.4
     - 318.0, 321.5 and 321.0
   * - Row 2 stations, partition port registers
     - 517.2, 532.1 and 535.6
     - 323.9, 327.1 and 331.7
   * - Row 3 stations, partition port registers
     - 510.6, 535.5 and 535.3
     - 312.8, 329.4 and 329.2

Every row's stations and partition port registers are clocked within 25 ps of each other on
average. Row 3's stations span 504.4 to 513.8 ps at SS, so its earliest station is 31 ps ahead of
its partitions' mean port register. Sign-off measured a port skew of 22.4 ps at SS against its
bound of 41.7 ps over the 879 north-zone port registers, whose mean arrival is 491.2 ps at SS and
302.2 ps at FF.

Routing
-------

The first detailed route ended with 84 violations, all on M6 and M5 at x = 218.0 um, the east
edge of the west partitions. The spine's M6 straps ran up to that edge, and their 5.4 um pitch
does not line up with the partition's own straps in every row, so some straps covered the
partition's M6 signal pins.

.. code-block:: text

   [WARNING DRT-9910] 84 violations are left after 7 rounds; this layout does not close.
   Violations left: 23 Short on M6, 19 Metal Spacing on M4, 17 Metal Spacing on M6, 15 Lef58EolKeepOut on M6, ...
     6 at ( 217.94 11.61 ) - ( 218.08 11.72 ): pins or wires hemmed in by obstructions or supply wires

The partitions' grid in the power grid script now has a halo of 1.5 um east and west, and the
spine's M6 straps stop short of both partition edges, as they already did at the east partitions.
The next detailed route had no violation. Its global route left one M3 edge at (221.7, 595.1) um,
beside the north-east corner of ``u_pipe0``, one track over the adjusted capacity. M3 now keeps
0.1 of its tracks in place of 0.2, and the global route ends with no overflow.

The first partial sign-off then failed in two checks.

.. code-block:: text

   fail hold/shift/SS: -0.059461 ns (at least 0), scan_in[68] to g_row[0].u_station.result_word[15]$_DFF_P_/SI
   fail hold/func/FF: -0.000491 ns (at least 0), key3_data[38] to g_port[3].key_word[38]$_DFF_P_/D
   fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_in[64], ... and 1 more

The top's chains are stitched after the ports are buffered, so five ``scan_in`` ports fed a
station's scan input directly, and ``scan_out[67]`` shared its net with the decoder's logic. The
functional constraints had a full false path from ``scan_in``, so repair never saw the shift-mode
hold. The layout flow now keeps that hold check (setup alone is false), the clock tree's first
hook buffers the six ports, and hold keeps 10 ps of margin in place of 5.

.. list-table:: Figures by stage, last run
   :header-rows: 1

   * - Stage
     - Setup WNS, ps
     - Hold WNS, ps
     - Overflow or violations
   * - Placement, SS, ideal clocks
     - +23.7
     - +22.6
     - 3 tracks on 3 gcell edges
   * - Clock tree and repair, SS and FF
     - +11.7
     - -10.0
     -
   * - Global route and repair
     - +14.2
     - not reported
     - 0
   * - Detailed route
     -
     -
     - 0 violations
   * - Sign-off, SS setup and FF hold
     - +12.1
     - +3.3
     - 0 router violations

.. list-table:: Partial sign-off before and after the fixes
   :header-rows: 1

   * - Figure
     - First
     - Last
   * - Setup WNS at SS, ps
     - +11.7
     - +12.1
   * - Hold WNS, func at FF, ps
     - -0.5
     - +3.3
   * - Hold WNS, shift at SS, ps
     - -59.5
     - +15.4
   * - Ports without a buffer
     - 6
     - 0
   * - Port skew at SS, ps
     - 21.0
     - 22.4

The worst setup path runs from ``cfg_in_data[43]`` to ``u_decoder.beat_parity[5]`` (+12.1 ps at
SS), and the worst hold path from ``key1_tag[0]`` to ``g_port[1].key_word[40]`` (+3.3 ps at FF).
Clock slew at TT is 34.4 ps against 60 ps.

.. list-table:: Routed top
   :header-rows: 1

   * - Figure
     - Result
   * - Cells without taps, fill and partitions
     - 14,255, of which 2,596 flip-flops, 233 clock buffers and 8,067 repair and hold buffers
   * - Cell area
     - 1,976.5 um2
   * - Threshold mix
     - LVT 13.7%, RVT 74.2%, SLVT 12.1%
   * - Wire length
     - 578,276 um, 94,220 um of it on M7 and none on M8 or M9
   * - Vias
     - 166,843

What failed or was not checked
------------------------------

* The sign-off checks drc, lvs, power, ir, antenna and the function checks were not run. The
  flow's own drop estimate read 2.14% on VSS, without the bump sources.
* The final report reads one PSM-9101 warning: 8 partition supply pins have metal that no top
  wire reaches (0.0% of their area). The grid check passed.
* Flat timing across both levels was not run. Hold at the top is +3.3 ps at FF from the
  partition's views, and hold has read a few ps worse in flat timing than from views.
* The tree is the tree builder's own, balanced to the views' insertion, and not a trunk built
  by script. The spine's M6 straps now stop about 10 um from the west partitions and 6 um from
  the east ones, which the IR check has not seen.
* The band check of the routed top first reported 32 supply vias in the bands. It took each
  generated via array as a 1 um square, while the arrays' M6 metal is 0.544 x 0.288 um on
  straps outside the bands. With each array's extent taken from its cut rows and enclosure the
  check passes at the top and, as before, in the partition. The top's abstract, which must show
  the bands free, has not been written.
* The power grid change and the scan-input hold check also apply to the placement that CI makes
  from the placed partition's views. Placed that way, the top now reads +12.6 ps of setup and
  +9.2 ps of hold at SS (placement 3: +13.7 ps and +9.2 ps), and the floorplan check finds no
  failure. With the routed views it read +22.5 ps and +22.6 ps before these changes and
  +23.7 ps and +22.6 ps after them. Two runs of the routed flow gave the same final DEF, byte
  for byte.
