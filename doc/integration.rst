Ermera-CLS integration notes
============================

Ermera-CLS is the ingress VLAN tag classifier of a 64-port 100GbE aggregation switch, built in
ASAP7. The block that you place, ``ermera_cls``, holds eight copies of the hardened partition
``cls_pipe`` in four mirrored rows along a central north-south spine. A north zone along the north
edge holds the key and result port registers, the configuration decoder and the reset
synchronizer, and every port of the block is on that edge. What the ports do is given in the
interface specification, and the plan derives the floorplan, clocking and budgets.

One layout of each level serves two speed grades, which differ only in the functional clock: grade
``1g2`` runs at 1.2 GHz (833.3 ps) and grade ``1g3`` at 1.3 GHz (769.2 ps). Each grade has a
sign-off of its own on the same GDS, netlist and parasitics. Use the timing views and constraints
of the grade that the chip runs at. Everything else in these notes holds for both, and where a figure depends on the
grade, the tables give it for each.

The tables in these notes are generated from the routed layouts, and from both grades' sign-off
reports and port budgets, by ``make integration-tables``. Each generated part begins with a comment
that names the build folder, the run and the commit that it was made from, and its tables name
their runs. After a new layout run, set the run names in ``mk/integration.mk`` and run the target
again. It fails if an input is missing or a figure can't be read, names every missing input and
sign-off check, and then leaves every table as it was.

Release 2.1
-----------

Release 2.1 mends the configuration channel of the top. The partition is release 2.0's, and the top
was synthesized, placed and routed again with its floorplan and constraints unchanged (run
``ermera_cls_route_9``). The following change for the chip.

* Responses: a beat on ``cfg_out`` stays on offer, unchanged, until it is taken, and
  ``cfg_out_ready`` may follow any pattern. In release 2.0 a beat was offered for one cycle and
  again two cycles later, so a management block that raised ``cfg_out_ready`` only after seeing
  ``cfg_out_valid``, or in the other phase, never took it. ``cfg_out_valid`` is low in the cycle
  after a beat is taken, as before (interface specification, Responses).
* Status packet: the top's own packet reports the status at its first offer, with every stall
  flag that rose since the last packet, and a flag that rises after the first offer sends a packet
  of its own (interface specification, Status word).
* Timing views: the top's Liberty views at both grades are new, and its port registers' clock
  insertion is that of the new layout (section Clock). The abstracts, pins and pin order are
  release 1.1's.
* Constraints: each constraint view names the register clock pin that its port delays count from,
  and sources no file (section Views).

Release 2.0
-----------

Release 2.0 clocks each SRAM of the partition only in the cycles that enable it, which takes the
block's power at the workload from 992.5 to 493.5 mW at 1.2 GHz and from 1,043.9 to 503.4 mW at
1.3 GHz (runs ``make_signoff_7`` and ``make_signoff_8``). Each SRAM has its own clock gate beside
its clock pin, enabled by the SRAM's own enable and opened by ``scan_en`` in shift mode. The
partition was synthesized, placed and routed again on new base layers, and the top was built again
around it with its RTL and floorplan unchanged. The power figures rest on the SRAM's typical-only
view, which charges a disabled clock edge as much as an enabled one, so they are estimates, and a
compiled SRAM would show a smaller saving.

The following change for the chip.

* Power: the partition draws 60.2 mW at 1.2 GHz and 61.3 mW at 1.3 GHz at the workload,
  against 122.6 and 128.9 mW (section Power).
* Timing views: both levels' Liberty views at both grades are new. The ports, pins, pin order,
  outline and abstracts of both levels are release 1.1's, and so are the constraints.
* Clock insertion: the partition's new register tree is one level deeper, and the block's port
  registers are clocked later by 12.7 ps at SS, 10.0 ps at TT and 8.4 ps at FF (section Clock).
  Balance the parsers and the traffic manager to the new figures.
* Scan: both levels' chains were stitched again, and their count, ports, lengths and polarities
  are release 1.1's (section Scan). Every scan output of the partition now has a port buffer of
  its own.
* Function: release 1.2's merge rule is now part of the base layers. An action entry of either table
  whose priority is 0 gives no hit, and the lookup is merged as if that table had missed
  (interface specification, Action tables and merge). Software written for release 1.1 that wrote
  priority 0 to entries in use must move them to priorities 1 to 255.

Release 1.2 made that rule in metal alone on release 1.1's layouts, from spare gates of the
partition. From release 2.0 every spare cell is free again, with its name and kind kept.

Outline and placement
---------------------

.. include:: integration_outline.rst

The origin is the lower left corner of the die, and the DEF, the GDS and every coordinate in these
notes use it. Place the block in R0 or MY where the parsers and the traffic manager lie north of it,
because both keep the pins on the north edge. MY reverses the pin order, so a pin at x in these
tables then stands at W - x, where W is the die width. Where they lie south of the block, MX or R180
turn the pin edge south, and a y in these tables becomes H - y, where H is the die height. Never
turn the block by 90 degrees. The M6 bands over the partitions must stay horizontal, because the
chip's east-west crossing buses run in them (section Crossing buses on M6).

If the chip keeps the kit's track offsets from its own origin, an R0 block whose origin lies on a
multiple of the repeat given above, in x and y, has every track, row and site on the chip's grid.
Mirroring moves each layer's tracks by the part of the die's width or height that is not a whole
number of that layer's pitch. Work out the origin of a mirrored block from the track table for the
layers that you connect to: M5 for the pins, M6 for the bands and M9 for the supplies.

The partitions route on M1 to M6 and the top on M2 to M7, over the partitions too, and M8 and M9
carry the supplies. Over the block, the chip may route only in the M6 bands. M7 holds the spine
buses and straps, and the M8 and M9 straps cover the whole die.

North-edge pins
---------------

Each partition copy's key, result and scan pins form one group. West of the clock the groups of
``u_pipe0``, ``u_pipe2``, ``u_pipe4`` and ``u_pipe6`` run from the corner towards the centre, and
east of it those of ``u_pipe7``, ``u_pipe5``, ``u_pipe3`` and ``u_pipe1`` run from the centre
outwards. The buses of the far rows therefore enter the spine in its middle, and those of the near
rows peel off at its sides without crossing. The configuration channel, the reset, ``scan_en`` and
the top's own scan chains sit beside the clock. The full list of pins is at the end of these notes
(section Pin list).

.. include:: integration_pins.rst

Clock
-----

The block has one clock, ``clk``. In functional mode its period is 833.3 ps at grade ``1g2`` and
769.2 ps at grade ``1g3``, and in scan shift it is 10 ns at both. It enters at the centre of the
north edge and is buffered down the spine with a tap for each row, which also drives the ``clk``
pins of the row's two partitions.

The port budgets below count from the mean clock arrival at the block's registers. Clock the
parsers' and the traffic manager's registers at these ports with the insertion below, so that they
see the clock when the block's port registers do. Balance to the routed figures, which cover every
port register and rest on the extracted wires. The flow's own figures come from the clock tree
stage, before routing. The insertion is a property of the layout, so it is the same at both
grades. The figures hold for a ``BUFx4_ASAP7_75t_R`` driving ``clk``, as the constraints state, and
a weaker driver adds its own delay.

The insertion has changed twice. Release 1.1 built both levels' clock trees from SLVT buffers,
and the port registers' mean fell from 488.3 ps at SS, 360.8 ps at TT and 289.1 ps at FF in release
1.0 to 417.4, 319.9 and 267.1 ps in sign-off. Release 2.0's partition tree is one level deeper on
the same sinks (its port registers at 197.6 ps at SS against 174.7 ps, run ``cls_pipe_route_3``),
and the block's port registers sat at 430.1, 329.9 and 275.5 ps in sign-off (run
``make_signoff_8``). Release 2.1's top, laid out again, puts them at 432.0, 330.6 and 275.6 ps (run
``make_signoff_11``). The chip's clock balancing of the parsers and the traffic manager must take up
the routed figures below at SS, TT and FF. Balanced to release 1.2's figures, the chip's registers
at these ports would be clocked earlier than the block's by up to 14.6 ps.

.. include:: integration_clock.rst

The clock stage's own ``port clocks`` line counts only configuration channel registers, because its
search misses the numbered key and result ports, and it looks no further than four cells from a
``cfg_`` port. It found all 132 of them before timing repair and 67 after it (run
``ermera_cls_route_7``). The trunk report and the routed figures cover all 868 port registers of the
north zone.

Port timing
-----------

Every key, result and configuration port meets a register of the north zone. Your side of each
path gets the budget below, counted from the mean clock arrival at the block's registers, and must
meet it with the stated driver at an input or load at an output. A key must therefore arrive at its
pin at most 330 ps after that clock, and a result leaves the block in time for your register to
take 415 ps from the pin, its setup included. The configuration channel takes 455 ps on each side
in both directions. Together the two configuration budgets exceed the period, so ``cfg_in_ready``
comes from a register. The minimum delays are 0 ps. An input may change at the mean clock arrival
itself, and an output may change right after it, so the hold time of your registers at the outputs
must come from your own wires and cells.

``rst_n`` is asynchronous. The constraints only bound its wire to one functional period of the
grade, from the pin to the first stage of the synchronizer, and give it no hold check. ``scan_en``
is held low in functional mode and high in shift mode, and the scan data ports are timed in shift
mode alone.

.. include:: integration_ports.rst

Reset and bring-up
------------------

The reset is given in the interface specification, section Reset, and the start of the
configuration channel after it in section Header check. The facts that you need at the chip are
these.

``rst_n`` is asynchronous and active low, and it must stay low for at least 4 cycles of ``clk``
with the clock running. It passes a two-stage synchronizer in the north zone, and behind it every
register of the block is reset synchronously. The reset clears the root register, base included,
the port defaults, every valid, queue and credit, the decoder and the discard count. The SRAM
contents are kept.

.. list-table:: What the block does at each edge of ``clk``
   :header-rows: 1

   * - Edge of ``clk``
     - After ``rst_n`` falls
     - After ``rst_n`` rises
   * - 1 and 2
     -
     - Keys are dropped, and ``cfg_in_ready`` is low
   * - 3
     - Keys are dropped from this edge on. A beat taken at it is lost, and ``cfg_in_ready`` is low
       after it.
     - The first key is taken, and ``cfg_in_ready`` is still low
   * - 4
     - ``cfg_out_valid`` and every ``resN_valid`` are low after it
     - The first beat on ``cfg_in`` is taken

While the reset is in force, ``cfg_in_ready``, ``cfg_out_valid`` and every ``resN_valid`` are low
and keys are not taken. A key taken in the first cycles after the reset gets action 0 with kind 0,
because the root is disabled and the port defaults are 0. A request that was queued or in flight
in a partition is either applied or lost, and a response cut off on ``cfg_out`` is lost.

Bring the configuration channel up as follows.

#. Complete the beat that was being offered on ``cfg_in`` when the reset came, if any.
#. Send one all-zero beat. The first beat taken after a reset is discarded without a check, and
   the all-zero beat fails the header check where a header is due, so a data beat left over from
   before the reset is never taken as a header. The all-zero beat adds one to the discard count
   unless it was itself the first beat.
#. Start again at a packet boundary. Rewrite the items that an update cut off by the reset had
   touched, and write the root, whose enable bit lets keys walk the trie, only after every table
   that it reaches has been written.
#. Request again any read whose response was lost.

Keep at least one cycle with ``keyN_valid`` low in every 128 cycles of each instance, or requests
to that instance wait. The interface specification gives the reason (section Updates in the
partition).

Scan
----

Both levels are full scan, and ``scan_en`` is also the test enable of every clock gate. Hold it low
in functional mode. In shift mode, with ``scan_en`` high and ``clk`` at 10 ns, the tester may take
3 ns on each side of every ``scan_in`` and ``scan_out`` port. The chains through the partitions
reach the top's scan ports without stations.

.. include:: integration_scan.rst

Power
-----

The block's own grid has M1 and M2 rails, M5 and M6 straps, M7 straps that also join the
partitions' M6 supply pins, and M8 and M9 straps over the whole die. Connect the chip's supplies to
the M9 straps, which are the block's supply pins.

The static IR check of the block took its supply from a bump array on M9. The VDD bumps stand on a
50 um grid from (25, 25) um and the VSS bumps on the same grid moved by 25 um in x and y, and each
16 um pad feeds source points on the M9 straps under it. If the chip feeds the block in another
way, the top's IR drop must be checked again with the chip's sources. The specification's 3% per
rail is shared out as 2.5% for the top and 0.5% for the partition, with each SRAM taken as 2 mW.

.. include:: integration_power.rst

Crossing buses on M6
--------------------

A third of the M6 tracks over each partition carry no metal of the block, for the chip's east-west
crossing buses. The partition leaves them free across its whole width, and the top keeps them free
from its west edge to its east edge, spine included. Route the crossing buses straight through on
M6 inside these bands, on the block's M6 tracks. M5 and M7 are in use under and over the bands, so
a crossing bus can't change layer over the block.

.. include:: integration_bands.rst

Spare cells
-----------

Both levels carry spare cells, so that a change to the logic after release can be made in metal
alone, with the base layers of the block and of the partition kept. A change to the partition
applies to all eight copies, because they are one master. The spares stand in clusters, each with
inverters, buffers, NAND, NOR, AOI and mux gates, two scan flip-flops and a tie-low cell. The kit
has no two-input mux, so an ``AO22x1`` stands in for one, with a spare inverter for its select. In
the partition a cluster stands in each SRAM channel and in the pin strip beside each SRAM row. At
the top, clusters stand along the north zone's fence and in the west and east station fences of
every row.

Every input of a cluster's gates is tied to the cluster's ``TIELOx1``, and every output is open.
Each spare flip-flop has its D on the same tie cell, takes its clock from the nearest leaf of the
local branch (the partition's tree, the north zone's branch or its row's station branch), and is
stitched into the local scan chain, so the chain lengths in section Scan include them. A metal-only
change cuts a spare's inputs from the tie net and connects them to the logic, and a spare
flip-flop keeps its clock and its place in the chain. The gates and tie cells are held from timing
repair, but the flip-flops are not, because a held flip-flop stops the clock tree builder. Repair
therefore sized some spare flip-flops up from ``SDFHx1``.

Spares are named ``spare_<cluster>_<kind>_<n>``, for example ``spare_channel_1_3_nand2_0`` in the
partition. At the stations they carry the station's prefix, as in
``g_row[2].u_station.spare_row2_west_1_flop_0``, so that the clock scripts hang their flip-flops on
that row's station branch.

.. include:: integration_spares.rst

Release 1.2 used 14 of the partition's spare gates, seven from each of two SRAM channel clusters,
and none of the top's. Release 2.0's new base layers hold every spare cell free again.

.. include:: integration_eco1_spares.rst

Views
-----

.. list-table:: Views handed over, built by ``make handoff``
   :header-rows: 1

   * - View
     - Block
     - Partition
   * - Layout, with the partitions and SRAM views merged at the top
     - ``build/handoff/ermera_cls/ermera_cls.gds``
     - ``build/handoff/cls_pipe/cls_pipe.gds``
   * - LEF abstract
     - ``views/ermera_cls/ermera_cls.lef``
     - ``views/cls_pipe/cls_pipe.lef``
   * - Liberty timing views at SS, TT and FF, for each grade
     - ``views/ermera_cls/ermera_cls_{1g2,1g3}_{slow,typical,fast}.lib``
     - ``views/cls_pipe/cls_pipe_{1g2,1g3}_{slow,typical,fast}.lib``
   * - Netlist and extracted parasitics
     - ``build/handoff/ermera_cls/ermera_cls.{v,spef}``
     - ``build/handoff/cls_pipe/cls_pipe.{v,spef}``
   * - Constraints of the functional and shift modes, for each grade
     - ``views/ermera_cls/ermera_cls_{1g2,1g3}_{func,shift}.sdc``
     - ``views/cls_pipe/cls_pipe_{1g2,1g3}_{func,shift}.sdc``

The abstracts are release 1.1's files. Release 2.1's top timing views are new, and the
partition's are release 2.0's. Earlier releases' views are kept with their release commits.

The port delays of the committed constraints count from the mean clock arrival at the level's
registers. Each constraint view names instead the register clock pin that lies nearest that mean
at SS, TT and FF together in the routed layout, and a comment in the file gives its distance from
each corner's mean: within 0.43 ps at the partition, and 4.3, 2.9 and 2.2 ps later than the mean at
the top. A chip run that reads the top's view at SS therefore finds its input setup up to 4.3 ps
harder and its output setup up to 4.3 ps easier than sign-off, which reads each corner in a session
of its own.

The layout, abstract, netlist and parasitics serve both grades. The timing views and constraints
are written for each grade, and you take those of the grade that the chip runs at. The project's
own constraints read the grade from the environment variable ``CLS_GRADE``, and each grade's copy
in ``views/`` has its period filled in, so it needs no such setting.

The abstracts, timing views and constraints are committed in ``views/``, and sign-off holds each
grade's copies equal to the ones rebuilt from the layouts. The GDS, netlists and parasitics are
built, not committed, and ``build/handoff/manifest.rst`` lists their sizes and sha256. Before they
are handed over, each abstract's pins are read back against the netlist's ports, each timing view's
pins and arcs against the abstract, and the M6 bands against the abstract's obstructions. The
block's abstract has its north-edge pins, its supply pins on the M8 and M9 straps, obstructions on
M1 to M7, and the M6 bands free from the west edge to the east edge. Its timing views give each
port's timing against the ``clk`` pin with the clock insertion inside, so that the chip can
balance to them, and they are of the functional mode only.

The views estimate or leave out the following.

* The SRAM, ``fakeram_256x64``, has a typical-only timing view. Paths through the SRAMs are
  estimates, and the constraints give them 10% of derate where every other cell gets 5%. Power and
  IR drop take each SRAM as 2 mW on top of the view's own power. The view charges its clock pin
  1.345 pJ on every edge, enabled or not, so the saving of the SRAM clock gates is an estimate that
  a compiled SRAM's view would show smaller.
* At the top, each partition is timed by its Liberty view, not flat. Flat timing of both levels is
  run on its own (``make flat-timing``).
* The DRC deck judges a sample of windows at each level, and markers in the rules that stock
  blocks also break are not judged. The kit has no LVS deck, so the layout's metal is traced to
  the cells' pins and no device is extracted.
* One set of RC rules serves the slow and the fast corner.
* The routed DEF does not carry the bands' blockages, which only the placed DEF has. Take the
  bands from the block's abstract, which shows them free and the rest of M6 blocked.
* The constraints cover the functional mode and the scan shift. No capture or at-speed test mode is
  constrained.

.. include:: integration_views.rst

Budgets handed over
-------------------

The partition's port budgets are derived in the plan (section Budgets). One set of budgets holds
for both orientations, all four rows and both grades, and ``make port-budgets`` measures each copy
against it on the routed top at each grade's period. The margins below are positive where the top
keeps within the budget.

.. include:: integration_budgets.rst

Pin list
--------

.. include:: integration_pin_list.rst

Large-table derivative
----------------------

``ermera_cls_large`` is a second block built beside ``ermera_cls`` from the same RTL, with
partitions ``cls_pipe_large`` whose trie levels hold twice the nodes (interface specification,
Large-table derivative). It is placed but not yet routed, so none of its views is handed over and
the tables above are ``ermera_cls``'s. What is fixed at its placement (runs
``cls_pipe_large_place_1`` and ``ermera_cls_large_place_1``) is given here so that the chip's
floorplan can allow for it.

.. list-table::
   :header-rows: 1

   * - Item
     - ``ermera_cls_large``
   * - Die
     - 646.596 x 851.040 um, one grade, 833.3 ps
   * - Partition
     - 298.08 x 198.72 um in four rows of mirrored pairs, rows at y = 0.576, 204.480, 408.384 and
       612.288 um, channels of 5.184 um
   * - North zone and spine
     - 40.032 um deep, every signal pin on the north edge, ``clk`` at its centre; spine 50.40 um
   * - Free M6 bands over each partition
     - Four of 16.576 um, from 6.064 to 22.640, 34.736 to 51.312, 147.440 to 164.016 and 176.112
       to 192.688 um above the partition's lower edge, 1,036 of its 3,105 tracks, kept free from
       the west edge of the die to the east edge
   * - Ports and their budgets
     - The names and budgets of ``ermera_cls``: key 330 ps, result 415 ps, configuration 455 ps
   * - Latency
     - 27 cycles on every instance, as ``ermera_cls``

Its bands lie elsewhere than ``ermera_cls``'s, so a chip that takes both blocks routes its
crossing buses to each block's own bands.
