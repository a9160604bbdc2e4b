Ermera-CLS plan
===============

Ermera-CLS classifies the VLAN tags of a 64-port 100GbE aggregation switch. It is built in ASAP7 for
a 1.2 GHz clock, with a 1.3 GHz speed grade on the same layout. The top level, ``ermera_cls``, holds eight copies of the hardened partition
``cls_pipe`` (``u_pipe0`` to ``u_pipe7``), one for each pipe of eight ports. Each copy takes one
40-bit key per cycle and returns an action with its hit kind, which gives 9.6 G lookups/s in all.
The ports, formats, packet protocol, update ordering and reset behaviour are given in the interface
specification. This plan describes the structure behind them, with the floorplan and the clocking.
Release 3.0 adds a large-table derivative, ``ermera_cls_large`` with the partition
``cls_pipe_large``, built beside release 2.0 from the same RTL (Large-table derivative, below).

Design
------

The partitions stand in four rows of two, mirrored about a central north-south spine. All top ports
are on the north edge, facing the parsers and the traffic manager. The top's own logic (about 14,000
cells) sits in two places. A north zone along the north edge holds the top port registers, the
configuration decoder with its header check and status, and the reset synchronizer. The spine holds
the stations of each row, which register the key, result, configuration and reset wires between the
north zone and the two partitions of that row.

Configuration packets are decoded at the top and sent to one partition as request words. Inside the
partition the sequencer ``cls_update`` applies each request in an idle key slot, as described in the
interface specification (Configuration, Updates in the partition).

Lookup
------

The key is split into ten nibbles, most significant first, and level k of the trie consumes nibble
k, bits [39-4k:36-4k]. Ten levels with a 4-bit stride cover the 40 key bits with no remainder.

Each level owns two 256 x 64 SRAMs, A and B, behind the wrapper ``cls_sram_256x64``. A 64-bit word
holds four 16-bit slots. A node of sixteen slots occupies two consecutive rows of both SRAMs, so a
level holds 128 nodes. With node base b and nibble n, the walk reads row (b + n[3]) mod 256 of the
SRAM that n[2] selects and takes lane n[1:0]. Only the selected SRAM is enabled, and only an
enabled SRAM is clocked (SRAM clock gating, below). A slot holds a child base, a leaf action index,
or both, and 0 in either field means none.

Tag ranges are stored as expanded prefixes. A leaf at levels 0 to 8 is a range leaf, and the walk
keeps the leaf of the deepest level that it visited. Level 9 holds exact entries. The base of level
0 comes from the root register, whose enable bit is cleared by reset, so a key walks no SRAM
until a configuration write enables the root.

Two more SRAMs hold the range and exact action tables. An entry is a 24-bit action with an 8-bit
priority. An entry of priority 0 gives no hit. The merge takes the exact or the range hit with the
higher priority, exact winning a tie, and uses the default of the key's local port when neither
hits. The formats and the merge rules are in the interface specification (Lookup).

Pipeline and latency
--------------------

A level takes two cycles. At the first edge the SRAM samples its address. At the second the
selected slot is in the level's slot register. In the cycle that follows, the next level's row is
formed from the child base and the next nibble and carried across the SRAM field. Edges are counted
from the top's key port register.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Register
     - Place
   * - 0
     -
     - Key port register
     - North zone
   * - 1
     -
     - Key station of the instance's row
     - Spine
   * - 2
     - P0
     - Partition input register
     - Partition strip
   * - 3 + 2k
     - P1 + 2k
     - Level k SRAM samples its address (k = 0 to 9)
     - Pair slot of level k
   * - 4 + 2k
     - P2 + 2k
     - Level k slot register
     - Pair slot of level k
   * - 23
     - P21
     - Both action tables sample their addresses
     - Action pair slot
   * - 24
     - P22
     - Action output registers
     - Action pair slot
   * - 25
     - P23
     - Merge and partition output register
     - Partition strip
   * - 26
     -
     - Result station of the row
     - Spine
   * - 27
     -
     - Result port register
     - North zone

The latency is 27 cycles for all instances, 3 cycles under the bound of 30. Each row has one
station each way, whatever its distance from the north zone, so the near rows match the far rows
cycle for cycle. If the hop between the north zone and row 3 cannot be met at the slow corner, one
more station is added in each direction on every row, which gives 29. The interface specification's
latency figure then changes with it. At placement, with ideal clocks, the hop from a key port
register to row 3 ran about 480 um and met with 82 ps to spare (run ``ermera_cls_place_1``, an
estimate), so the fallback is not in use.

Each trie level adds two stages and two SRAMs per partition. With L levels the latency is 7 + 2L
cycles, and the bound moves with the level count as the requirements allow (10 + 2L), so the 3 spare
cycles hold from 8 to 12 levels.

Reset
-----

``rst_n`` is asynchronous at the top and passes a two-stage synchronizer in the north zone. Behind
it, reset is synchronous at every flip-flop that has one, because the kit's scan flip-flops have no
asynchronous reset. Reset clears the root register, base included, the port defaults, every valid,
queue and credit, the decoder and the discard count. SRAM contents are kept.

The key port registers leave reset with the synchronizer. The rest of the north zone and the
stations follow one register later, and each partition one more register later, through its row's
station. The partition is therefore as many registers from the synchronizer as a key is from the
key port, and it samples its ``rst_n`` high no later than the edge at which the first key reaches
its input register. Requests pass the decoder first and arrive later still. If the fallback
stations are added, the reset path gets them too.

``rst_n`` must be low for at least 4 cycles. Because it is asynchronous, the first and last edges
of the pulse may resolve either way in the first synchronizer stage, so a 4-cycle pulse gives at
least three consecutive edges of asserted reset at every register, each level a register later
than the one before. One edge clears a flip-flop. The others cover whatever is in flight between
the levels. A credit, response word or result is at most two registers (partition output, row
station) from the north zone, and it is cleared or arrives while the north zone is still in reset,
so both levels leave reset with matching credits and no stale valid.

Clocks and modes
----------------

There is one clock, ``clk``, and two modes.

.. list-table::
   :header-rows: 1

   * - Mode
     - Period
     - Uncertainty, setup and hold
   * - ``func``, grade 1g2
     - 833.3 ps
     - 25 ps, 8 ps
   * - ``func``, grade 1g3
     - 769.2 ps
     - 25 ps, 8 ps
   * - ``shift``
     - 10 ns
     - 25 ps, 8 ps

One layout of each level serves both speed grades. It is built against the 1g3 constraints and
signed off at each grade's period, each with its own design file and sign-off configuration. The
functional constraints read the grade from ``CLS_GRADE``, and nothing else in them differs. At
1.3 GHz, 8.4% of the cycles are idle at the pipe's 1.19 Gpps, against 0.8% at 1.2 GHz, so updates
enter about ten times faster. The port delays of 330, 415 and 455 ps are fixed by the chip and do
not scale with the period.

Clock gates are ICG cells behind the wrapper ``cls_clock_gate``, with the test enable on
``scan_en``, so the gates are open during shift.

Clock tree
~~~~~~~~~~

The clock enters at the centre of the north edge. A trunk runs down the middle of the spine with one
tap per row. Each tap drives the row's stations and, over two equal stubs, the ``clk`` pins of its
two partitions. A partition's ``clk`` pin is at the middle of its spine-facing edge, so MY and R0
copies see the same stub. Each SRAM's clock pin is driven by a clock gate of its own, which hangs
on the partition's register tree in place of a leaf buffer (SRAM clock gating, below). The top
tree is balanced to the insertion delay in the partition's timing views, so that the row's
stations and the partition's port registers are clocked within 30 ps of each other.

The port budgets count from the mean clock arrival at the top's registers, so the latency that
matters for a north-zone port register is its arrival after that mean. At the 1.3 GHz grade's
769.2 ps the output budgets leave 769.2 - 25 - 415 = 329 ps on results and 769.2 - 25 - 455 =
289 ps on ``cfg_out`` for that latency, the register and the output path. Static timing of one
``SDFHx2`` register driving a ``BUFx4`` into the 4 fF load, with the kit's SS Liberty and no wire,
gives 80 + 44 = 124 ps. That leaves 165 ps on ``cfg_out``, and after about 20 ps for the wire to the
pin and 5% OCV on the clock path, a north-zone port register may be at most about 120 ps later than
the mean at SS. Results keep about 40 ps more. The sign-off skew check at port registers is tighter
still, and the port registers are held within 30 ps of the mean. That also limits the hold padding
on the inputs, whose minimum delay is 0 ps, to about 30 ps at FF.

The absolute insertion delay from the ``clk`` pin does not enter these budgets. It is reported
with the top's timing, because the chip balances the parsers and the traffic manager to it.

Down the spine the trunk delay grows row by row. These steps are absorbed in the tree. The
north-zone branch and the taps of rows 0 to 2 are delayed to match row 3, so that the north zone,
the stations and the partition port registers are all clocked within 30 ps. A hop between the
north zone and a row then crosses no step larger than that skew.

If the tree leaves a residual step at row r, S_r (the SS latency of its stations minus that of the
north-zone port registers), the key hop to the row gains it and the result hop from the row loses
it, on the longest wire. A result hop must then meet the following at SS with 5% OCV::

   t_cq + t_wire(r) + S_r + t_setup + 25 ps <= 769.2 ps

Where a row misses it, the fallback stations are added on every row. The extra result station of a
far row is placed about halfway up the spine and clocked from the tap there, so each of its two
hops crosses part of the wire and part of S_r. Near rows place theirs close to the north zone. Key
hops, launched early and captured late, are checked for hold at FF.

The trunk is built by ``flow/ermera_cls/clock_trunk.tcl`` ahead of the tree builder, which finds
the partitions, the stations and the north zone's registers and clock gates by query. The root
buffer stands under the ``clk`` port. A ``BUFx16f`` stands on the spine's centre line at each
row's ``clk`` pin height, and the trunk's wires between them run on M7 at twice the width and
spacing. Each row's tap drives a row head, which feeds two stub buffers, mirrored about the centre
line 24.7 um from the two ``clk`` pins, and the head of the row's stations. The north zone has one
head for its registers and one for its 14 clock gates, both behind a common head at the root. The
tree builder makes only the levels under the heads, because the gated branches are not balanced
against the rest when it builds the whole net. Every buffer of both levels' trees is SLVT, which
cuts about a quarter of each buffer's delay at SS.

``flow/ermera_cls/clock_balance.tcl`` then adds delay buffers in two levels. The clock gates are
balanced among themselves, the north zone's registers against its gates, and each row's stations
against its partitions' port registers, which lie 174.7 ps (SS) and 103.3 ps (FF) behind the
``clk`` pin on the partition's own tree. make reads these two figures from the partition's clock
stage. The north zone and the rows are then delayed to the latest of them at their common heads,
so that branches below one head share that delay and lose less to the 5% OCV. The delay buffers are
SLVT, whose delay scales from SS to FF closest to the partition's own tree, and a picosecond at FF
counts a quarter as much as one at SS. The check at the start compares the partition's insertion
with its view's latest register at SS, which may be up to 30 ps later.

The insertion is what the derates act on, because the north zone and each row share only the root
buffer. A path between them loses about 5% of both its clocks' insertion at SS, so each
picosecond taken off the trunk or the partition's tree gives about 0.1 ps back to every such path.
In run ``ermera_cls_route_7`` the taps are at 80.2, 120.1, 159.9 and 190.5 ps at SS (52.4 to
135.5 ps at FF) and the ``clk`` pins at 238 to 244 ps. The port registers' mean is 417.6 ps from the
``clk`` pin at SS and 266.0 ps at FF, against 495.7 and 301.1 ps in release 1.0 (run
``ermera_cls_route_6``). At SS the north zone's port registers lie within -3.7 to +12.4 ps of that
mean, the stations within -9.2 to +5.9 ps and the partitions' port registers within -4.7 to
+1.3 ps. At FF the spread is -17.3 to +18.9 ps, because a buffer chain and the partition's tree do
not scale alike. The insertion is set by row 3's trunk and the partition's own tree. No row is left
with a step, so the fallback stations are not in use.

Scan
----

Both levels are full scan. The flip-flops are ``SDFH`` scan flip-flops, which have only a QN
output. Chains hold at most about 500 flip-flops. Each partition has 8 chains and the top's
registers have 8 more, room for about 4,000 flip-flops at each level. The top has 72 scan inputs
and 72 scan outputs, with chains 8N to 8N+7 running through instance N. Each flip-flop inverts, so
a chain returns its input inverted when its length, plus any inverters added in stitching, is odd.
The scan script records the polarity of each chain, and the scan shift simulation expects it.

Both levels are stitched by location after global placement. The top stitches only chains 64 to
71, over its own flip-flops in the north zone and the row stations. No chain may end on the first
stage of the reset synchronizer, because the crossing check would then see scan_out as a second
load on that stage. You can run ``make scan-shift`` to shift a pattern through every
chain of the placed netlists of both levels, with the partitions' chains reached through the top's
scan ports.

Spare cells
-----------

Both levels carry spare cells, so that a functional change after release can be made in metal
alone. They are placed after global placement in clusters, each of three ``INVx2``, two ``BUFx2``,
two ``NAND2x1``, two ``NOR2x1``, one ``AOI21x1``, one ``AOI22x1``, two ``AO22x1`` (the kit has no
two-input mux) and two ``SDFHx1`` scan flip-flops. The partition has a cluster in each of its 11
SRAM channels and 3 in the pin strip, 224 cells in all. The top has 6 clusters along the north
zone and 2 in each row's station fences on both sides of the spine, 352 cells in all. That is
about 2.5% and 2.1% of the cells. Each cluster's inputs are tied to one ``TIELOx1`` and its outputs
are open. The spare flip-flops take the local branch of the clock tree, have D tied and are
stitched into the local chain, so that full scan and the chain checks hold as they are. Spares are
named ``spare_<cluster>_<kind>_<n>``, and at the stations they carry the station's prefix, so
the clock scripts put their flip-flops on that row's station branch.

ECO 1 (release 1.2)
-------------------

An entry of either action table whose priority is 0 gives no hit (interface specification, Action
tables and merge). Release 1.2 added the rule as ECO 1, so that one write of a range action entry
withdraws the rule however many leaves name it, and a freed entry written as zero no longer returns
action 0 with a hit kind. The change lies in the merge, between the P22 entry registers and the
P23 result registers, where ``range_valid`` and ``exact_valid`` (the hit and a nonzero priority
[31:24]) take the place of ``range_hit`` and ``exact_hit``. No cycle moves, and the latency stays
27.

In release 1.2 the change was made in metal alone on release 1.1's routed partition. Each table's
8-bit zero detect and the AND into its hit took seven spare gates of one cluster,
``spare_channel_1_0`` for the exact table and ``spare_channel_2_0`` for the range table, in three
levels of logic. The 34 nets whose pins changed were routed again on M2 to M5. No cell was added,
removed, moved or resized, and the top's own layout stayed release 1.1's (run
``cls_pipe_eco1_1``). The integration notes list the spare gates that it used.

From release 2.0 the rule is in ``rtl/``, the reference model and the testbench, and the merge is
synthesized with the rest of the partition, so every spare cell is free again. The earlier
releases are rebuilt from their release commits. ``make`` in a clean checkout of ``7755476``
rebuilds release 1.1's databases and applies ECO 1 to them, which gives release 1.2, and a clean
checkout of ``d695dff`` rebuilds release 1.1. The locked files have moved since, so sign-off in
those checkouts fails its lock check, and they serve to rebuild the layouts and views.

SRAM clock gating (release 2.0)
-------------------------------

Release 2.0 clocks each SRAM only in the cycles that enable it. It is a new set of base layers for
the partition, synthesized, placed and routed again from ``rtl/``, which holds ECO 1 as well. The
top's RTL and floorplan do not change, and the top is built again around the partition's new
views.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Release 1.2 was measured at the workload before any change (run ``power_measure_1``, which splits
the sign-off runs of ``make_signoff_7``). Nearly all of the partition's power is in its 22 SRAMs,
and most of that is the SRAM view's clock energy of 1.345 pJ on every clock edge, which the view
charges whether the SRAM is enabled or not.

.. list-table:: Release 1.2 at the workload, mW (run ``power_measure_1``)
   :header-rows: 1

   * - Part
     - 1.2 GHz
     - 1.3 GHz
   * - SRAM clock pins, 22 in the partition
     - 71.044
     - 76.957
   * - SRAM power added by the limits, 22 x 2 mW
     - 44.000
     - 44.000
   * - Rest of the SRAM cells, nearly all leakage
     - 3.034
     - 3.051
   * - Partition logic, clock tree included
     - 4.480
     - 4.852
   * - Partition
     - 122.559
     - 128.860
   * - Top's own logic
     - 12.043
     - 13.038
   * - Block, eight partitions and the top's own logic
     - 992.515
     - 1,043.918

Every SRAM's clock pin pulsed in every cycle, while its enable was high in 6.2% to 21.2% of the
cycles. The two enables of a level add to 39.3% at level 0 and fall with depth, as walks end, to
15.5% at level 9. The range and exact tables are enabled in 15.1% and 14.7% of the cycles. In all,
the 22 enables add to 2.80 SRAM cycles in each cycle. Clocked in those cycles alone, on the same
view, the SRAM clock pins would draw about 9.05 mW at 1.2 GHz instead of 71.04 mW, which is about
62.0 mW less (67.2 mW at 1.3 GHz), before the gates' own power. The partition's logic draws too
little to give a saving of that size, and the 2 mW of each SRAM is a figure of the limits.

Goals
~~~~~

.. list-table:: Power goals at the workload, ``power_mw`` in the locked limits
   :header-rows: 1

   * - Configuration
     - Release 1.2
     - Goal
   * - ``cls_pipe`` (1.2 GHz)
     - 122.6 mW
     - 98.0 mW
   * - ``cls_pipe_1g3`` (1.3 GHz)
     - 128.9 mW
     - 103.0 mW
   * - ``ermera_cls`` (1.2 GHz)
     - 992.5 mW
     - 797.2 mW
   * - ``ermera_cls_1g3`` (1.3 GHz)
     - 1,043.9 mW
     - 838.3 mW

The partition's goals are a fifth below release 1.2's figures, rounded down (0.8 x 122.6 = 98.1
and 0.8 x 128.9 = 103.1). The top's own logic does not change, so a block goal of a plain fifth
would fail with every partition at its goal (8 x 98.0 + 12.0 = 796.0 mW against 794.0 mW). The
block's goal is therefore eight partitions at their goal and the top's own logic of release 1.2
with a tenth in hand: 8 x 98.0 + 1.1 x 12.0 = 797.2 mW and 8 x 103.0 + 1.1 x 13.0 = 838.3 mW.

The workload stays the testbench run ``+test=workload +seed=1`` over the whole run, as in release
1.2 (40,208 cycles at both grades). The saving may not come from a lighter workload, fewer levels
or stages, a change of latency, a slower grade or the SRAM's 2 mW.

The gates
~~~~~~~~~

The SRAM wrapper ``cls_sram_256x64`` clocks its macro through a clock gate of its own,
``u_clock_gate`` (``cls_clock_gate``). The gate's enable is the SRAM's enable, which still drives
the macro's ``ce_in`` as well. At a level it is the walk's visit with nibble bit 2 selecting SRAM A
or B, or a request to that level with address bit 8. At an action table it is a lookup that holds a
nonzero index into that table, or a request to it. A write therefore opens the gate as a lookup
does. The gate's test enable is the wrapper's input ``test_enable``, on ``scan_en``, so every SRAM
is clocked during shift.

No register is added for the gates. Their enables were already formed from the pipeline's
registers for ``ce_in``, so the flip-flop count is unchanged and the latency stays 27 cycles. The
macro's own enable stays, so a gate held open changes only power, which the functional testbench
can't see. A check bound into every SRAM wrapper outside the sign-off bench sees it (verification
plan, Release 2.0).

Floorplan and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~

The outline is held at release 1.1's 217.935 x 145.297 um by the flow's die and core areas. Sized
from the synthesized area at 52% as before, the 22 gates would have grown it to 217.975 x
145.324 um and moved every pin. With the outline held, the rows, SRAM places and pins are release
1.1's, and the abstract differs from release 1.1's only in its title line.

Each gate is placed 2 um from its SRAM's clock pin after global placement. The wrapper's
``ICGx1_ASAP7_75t_R`` is far too weak for the macro's 25 fF clock pin at SS, so the layout sizes
every SRAM gate to ``ICGx8DC_ASAP7_75t_SL``. That gate drives the pin with about the slew of a leaf
buffer, and its threshold is that of the tree's buffers.

Before the tree is built, the SRAM gates are taken off the clock net, so the tree builder balances
the registers alone. After it, each gate is hung on the branch of its nearest leaf buffer, the net
that drives the leaf's input. The gate then stands in for a leaf buffer, and the SRAM is clocked at
the registers' leaf level. Two other ways were tried on development layouts and dropped. An
``ICGx1`` with a copy of the leaf buffer behind it, hung on the leaf's branch, clocked the SRAMs
well after the registers at SS. Hung one level higher, the gates' long wires slowed the registers'
own branches.

The partition's register tree came out one level deeper than release 1.1's on the same sinks. The
top is built again around the new views with its trunk aimed, as before, at the partition's port
registers. The partition's least input budget of 30 ps counts from the mean over all of its
registers, which the deeper tree puts later than the port registers, and which the partition's
view can't show. The top's timing ECO therefore repairs hold at the partitions' inputs against
42 ps of hold uncertainty on their ``clk`` pins, in its own session, so that every input keeps
40 ps of hold by the view and the budget holds at all eight copies (run ``ermera_cls_route_8``).

Timing
~~~~~~

An ICG latches its enable while its clock is low, so the enable must meet the gate's setup at the
gate's clock pin. That pin is on a leaf's branch, ahead of the leaf buffer that clocks the
registers launching the enable, and the SRAM's clock comes a gate later still. The gate's enable
and ``ce_in`` carry one signal, but the enable must meet its setup at 769.2 ps at SS against the
gate's clock, which arrives earlier than the SRAM's. Hold at the SRAM inputs must still be met at
FF, with the SRAM now clocked through its gate.

Flat timing (``make flat-timing``) finds the gate in front of each of the 176 SRAMs of the eight
copies, in both modes at SS and FF. It reports the worst slack at the gates' enables and at the
SRAM inputs, and the spread of the SRAM clock arrival about the mean register arrival of its copy.
It fails unless every SRAM clock pin is driven by an ICG and all 176 enables are timed with
positive slack.

What stays
~~~~~~~~~~

The ports, the partition's outline, pins, pin order and abstract, its budgets at all eight copies,
the latency of 27 cycles at every instance, the scan ports, chain count and balance, the spare
clusters with their names and kinds, the reserved M6 bands, the top's RTL and floorplan, the SLVT
share, the IR sum and one layout of each level for both grades stay as in release 1.2. The
partition's chains are stitched again on the new placement, so their lengths and polarities may
change, and the integration notes give them. Both grades are signed off in ``cls_pipe``,
``cls_pipe_1g3``, ``ermera_cls`` and ``ermera_cls_1g3``.

Judging the saving
~~~~~~~~~~~~~~~~~~

The saving is judged first at placement, with the workload's activity from a sign-off run (``make
place-power``), and then in sign-off after routing, where ``make power-breakdown`` splits each run
as run ``power_measure_1`` split release 1.2. Where the partition falls short of its goal, the
breakdown names the next measure.

The saving is an estimate, as every power figure of the project is. The SRAM view is typical-only
and charges a disabled clock edge as much as an enabled one, so on this view a gate saves the whole
1.345 pJ of every edge that it stops. A compiled SRAM's view would charge a disabled edge less than
an enabled one, so the same gates would save less there, though they would still stop the clock
branch to each idle macro. Gating changes neither the SRAM cells' leakage nor the limits' 2 mW.

Floorplan
---------

Partition
~~~~~~~~~

The partition is drawn with its spine-facing edge on the west. Its outline is 3:2, wide east to
west, with the short side on the spine. Each ``fakeram_256x64`` is 16.72 x 42 um (702.2 um2), so the
22 SRAMs take 15,449 um2. With about 3,000 um2 of standard cells, 52% utilization over cells and
SRAMs gives 18,449 / 0.52 = 35,480 um2, which at 3:2 is about 231 x 154 um. The first outline
followed from the synthesized area. The first synthesis gave 1,021 um2 of cells (run
``cls_pipe_synth_1``), so (15,449 + 1,021) / 0.52 = 31,673 um2, and the flow laid out 217.935 x
145.297 um (31,665 um2, runs ``cls_pipe_place_1`` and ``cls_pipe_place_2``). The outline is held at
that size from release 2.0, so that the pins and abstract stay those that the top was built
around.

The SRAMs stand in a grid of pair slots, four columns by three rows. In each slot the two SRAMs of a
level face each other across a channel that holds the level's logic, MY on the west and R0 on the
east. The macro's M4 pins lie along its west edge in R0, so the pin edges of both SRAMs face the
channel. A strip along the spine edge holds the port registers, the merge and the configuration
interface.

.. list-table:: Pair slots, west (strip side) to east
   :header-rows: 1
   :stub-columns: 1

   * - Row
     - Column 0
     - Column 1
     - Column 2
     - Column 3
   * - North
     - Level 0
     - Level 1
     - Level 2
     - Level 3
   * - Middle
     - Action tables
     - Level 9
     - Sequencer and read-back
     - Level 4
   * - South
     - Level 8
     - Level 7
     - Level 6
     - Level 5

The walk runs east along the north row, turns down the east column, returns west along the south row
and ends in the middle row beside the strip. A strip of about 25 um leaves pair slots of about 51 x
51 um, with about 18 um between the two SRAMs of a pair and about 9 um between slot rows. The SRAMs
block M1 to M4, so wires that cross them east to west use M6.

A third of the partition's M6 tracks, across its full width, carry no partition metal, power
included. Over 154 um that is 802 of 2,406 tracks, about 51 um in all. They are placed as three
horizontal bands, one over the middle of each SRAM row, and shown free in the abstract. MY keeps
the vertical position of the bands, so the bands of the two partitions of a row line up.

Top
~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - Top
     - 512 x 690 um
     - 2 x 231 + 50 wide, 40 + 4 x 154 + 3 x 10 = 686 high with the widest channels
   * - North zone
     - 512 x 40 um
     - Port registers, decoder and synchronizer along the ports
   * - Spine
     - 50 um wide
     - Vertical tracks, below
   * - Channels between stacked partitions
     - At most 10 um
     - No cells

.. list-table:: Partition placement
   :header-rows: 1

   * - Row
     - West of the spine (MY)
     - East of the spine (R0)
   * - 0 (north)
     - ``u_pipe0``
     - ``u_pipe1``
   * - 1
     - ``u_pipe2``
     - ``u_pipe3``
   * - 2
     - ``u_pipe4``
     - ``u_pipe5``
   * - 3 (south)
     - ``u_pipe6``
     - ``u_pipe7``

The second top placement (run ``ermera_cls_place_2``) used the partition of run
``cls_pipe_place_2``. It gave a die of 486.4 x 636.9 um, with a 50.5 um spine, 5.04 um channels, a
40.0 um north zone and bands holding 762 of the 2,270 M6 tracks over each partition.

The spine is sized by its vertical tracks on M5 (48 nm pitch) and M7 (64 nm pitch), which
give 20.8 + 15.6 = 36.5 tracks per um. About 920 signal wires run between the north zone and the
rows (key, result, configuration, credit and reset wires), plus 128 scan wires. If 60% of the
tracks are left to signals after power straps and routing headroom, 1,048 wires need
1,048 / (36.5 x 0.6) = 48 um, hence 50 um. At that width the spine has 1,822 tracks, of which
the functional wires use half.

The top keeps its own signal and power metal off the partitions' reserved M6 bands from its west
edge to its east edge, spine included, and shows them free in its abstract. The horizontal wires
between the stations and the partition pins therefore use M6 between the bands, or M4.

Layers
------

.. list-table::
   :header-rows: 1

   * - Layer
     - Partition
     - Top
   * - M1, M2
     - Cells, rails
     - Cells in the north zone and spine, rails
   * - M3, M4
     - Signals, SRAM pins and blockage
     - Signals, horizontal hops to the partition pins on M4
   * - M5
     - Signals, straps
     - Spine buses
   * - M6
     - Signals, straps, supply pins, reserved bands
     - Hops to the partition pins, off the reserved bands
   * - M7
     - Not used
     - Spine buses, straps, also over the partitions
   * - M8, M9
     - Not used
     - Power only, bumps on M9

Power
-----

.. list-table:: Power grids
   :header-rows: 1

   * - Layer
     - Partition
     - Top
   * - M1, M2
     - Rails
     - Rails under the top's cells
   * - M4
     - SRAM supply pins, joined to M5
     -
   * - M5
     - Straps 0.12 um wide, 5.4 um pitch
     - Straps 0.12 um wide, 5.4 um pitch, a pair just inside the west end of the spine's rows
   * - M6
     - Straps 0.288 um wide, 5.4 um pitch, between the reserved bands, as supply pins
     - Straps 0.288 um wide, 5.4 um pitch, off the partitions and the reserved bands
   * - M7
     -
     - Straps 0.544 um wide, 10.8 um pitch, joined to the partitions' M6 pins
   * - M8, M9
     -
     - Straps 1.2 um wide, 5 um pitch for each rail

The supply sources are a bump array on M9 with each rail's bumps 50 um apart. Each bump is taken as
source points on the M9 straps under a 16 um pad, so a pad covers at least three straps of its
rail. Each SRAM is taken as 2 mW.

The 3% static IR budget is split as 2.5% for the top and 0.5% for the partition, because the top
carries the whole current from the bumps and the partition only spreads it from its M6 pins. At
0.7 V the shares are 17.5 mV and 3.5 mV. A rough estimate shows why the split holds.

* In the partition, the largest drop is expected over the SRAM rows. A band leaves no M6 there for
  about 16 um, so the M5 straps alone carry the SRAM current to the M6 straps on either side. An
  SRAM draws 2 mW / 0.7 V = 2.9 mA over 702 um2. A 0.12 um M5 strap (about 3.9 ohm/um in the kit's
  RC file) serving 5.4 um of width over a 17 um span carries about 0.37 mA, and its middle drops
  0.37 mA x 65 ohm / 8 = 3 mV, about 0.43%. The rails and via stacks elsewhere add well under
  1 mV.
* At the top, each bump feeds a 50 x 50 um tile. Taking 1.5 W/mm2 (the SRAMs alone give 1.24 W/mm2
  over a partition), that is about 5.4 mA per rail. The drop in M8 and M9 from the pad to the
  tile edge scales with ln(R / r0) - 1/2, with R = 28 um for a circle of the tile's area. A single
  point (r0 of about 0.5 um) gives 3.5 and the 16 um pad gives 0.8, so taking the pad's source
  points cuts this term about four times. The current of a whole tile then passes the via stacks
  from M9 down to the partitions' M6 pins.

The partition estimate is close to its share, so the IR check of the first routed partition
decides whether the M5 straps over the SRAM rows need half the pitch, which would halve that term.
The kit's RC file gives no resistance for M8 and M9, so the top's figure comes from the IR check
as well. With each bump taken as a single point, an earlier estimate put the top near 2%, which is
why the pads are modelled and the top gets the larger share.

The IR check takes each partition from its abstract and draws its current at the middle of every
supply pin shape. Whole M6 straps as pins put each partition's 175 mA at x = 109 um, 2 um of M6
from the nearest M7 via, and the top read 4.66%. The abstract therefore gives every M6 strap as
pieces, one around each of the partition's M5 straps of that net, which is where the partition
draws its current from M6. Its supply pins are on M6 alone. The top's own cells then read 2.4% at
the west end of the spine's rows, 8.3 um of rail from the nearest M5 pair, and 3.2% in the top row
under the north pins, whose M5 pins had cut the straps short of that row's outer rail. The M5
pitch was halved with a pair just inside the rows' west end, and the pin placer keeps the north
pins 0.2 um clear of the straps. The routed top drops 0.63% on VDD and 0.69% on VSS (run
``ermera_cls_signoff_5``), and with the partition's 0.43% both rails stay near 1.1%, against 3%.

Budgets
-------

Top ports
~~~~~~~~~

The top port budgets are the specification's targets.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Delay
     - Driver or load
   * - ``key*``
     - in
     - 330 ps
     - ``BUFx4_ASAP7_75t_R``
   * - ``res*``
     - out
     - 415 ps
     - 4 fF
   * - ``cfg_*``
     - in and out
     - 455 ps
     - ``BUFx4_ASAP7_75t_R``, 4 fF

Clock uncertainty is 25 ps for setup and 8 ps for hold. No other top port may start with ``key``,
``res`` or ``cfg_``, because the budgets match these prefixes.

The two 455 ps budgets of the configuration channel add to more than the period, so every
``cfg_`` output comes from a register and every ``cfg_`` input goes into one. ``cfg_out_ready``
also reaches the register of ``cfg_out_valid`` through one gate, which keeps a refused beat on
offer. At 769.2 ps that path has 769.2 - 25 - 455 = 289 ps for the wire, the gate and the
register's setup.

Partition ports
~~~~~~~~~~~~~~~

The partition's budgets are derived from the row stations and the 30 ps skew target. A partition
input's delay is the station's clock-to-output plus the wire from the station to the pin and the
skew. An output's delay is the wire from the pin to the station plus the station's setup and the
skew. The worst case over both orientations and all four rows is taken, so one set of budgets serves
every instance. It is checked against the routed top for all eight.

Every partition port has a register right behind or in front of it, so the top can be given a fixed
share of the cycle. The figures are from the SS Liberty with 5% OCV. The same budgets serve
both speed grades, and they are set for the shorter period of 769.2 ps.

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
     - Derivation
   * - Input, maximum
     - 470 ps
     - Station clock-to-output about 100 ps, up to 130 um of wire from the spine along the edge
       about 80 ps, and 30 ps of skew give about 220 ps. The routed top of release 1.0 took at
       most 467 ps (``u_pipe7``, ``cfg_req_data``, run ``port_budgets_3``) and below 420 ps at
       every other copy. Inside, the pin to its register needs about 210 ps of the 274 ps left at
       769.2 ps, with the deepest input, ``cfg_req_valid``, through the sequencer's select.
   * - Output, maximum
     - 380 ps
     - The routed top of release 1.0 took at most 282 ps (``u_pipe1``, ``cfg_rsp_data``). Inside,
       clock-to-output, buffer and wire need about 260 ps of the 364 ps left at 769.2 ps.
   * - Input, minimum
     - 30 ps (scan inputs 0 ps)
     - Clock-to-output at FF (about 33 ps) plus wire, less 30 ps of skew. The routed top of
       release 1.0 gave at least 44 ps. At 0 ps, hold buffers on the inputs had taken up to 73 ps
       of the deepest input's setup at SS. The scan inputs come from the tester without a
       station and keep 0 ps.
   * - Output, minimum
     - -40 ps
     - Station hold at FF (at most 12 ps) plus 30 ps of skew.
   * - Load and driver
     - 20 fF, ``BUFx4_ASAP7_75t_R``
     - About 100 um of spine wire and a station input pin.
   * - Input transition
     - 65, 45 and 31.5 ps at SS, TT and FF
     - A ``BUFx4_ASAP7_75t_R`` into 20 fF gives 80, 50 and 35 ps on its slower edge. The
       partition's timing views state these limits as each data input's ``max_transition``, so
       that the top's repair sizes the drivers to the budget. The stations' ``INVx1`` drivers had
       given up to 158 ps.
   * - Scan ports in shift mode
     - 6 ns
     - 60% of the 10 ns shift period, because the chains reach the top's scan ports without
       stations.

Mirroring (MY) keeps the pins' y positions, and every row has identical stations beside its
partitions, so the same figures hold for both orientations and all four rows. ``rst_n`` takes the
input budget like any other port, because the partition registers it once before it reaches its
2,065 other flip-flops.

Bus plan
--------

Each key and result bus passes one station in the spine, at its row, in each direction, so the hop
from the north zone is long for row 3 and short for row 0 while the cycle count is equal. The
configuration request bus is shared by the four rows and is registered once at each row's
station, with a valid for each instance, and the credits return through the same stations. The
read response is merged and registered at each row on its way up the spine. Only one read is
outstanding, so the chain never carries two responses.

In the spine the buses run north and south on M5 and M7. From a station to the partition pins
they run east or west on M6 between the reserved bands, and on M4. The stations, layers, repeater
counts and route lengths of every bus are measured on the routed top and given in the bus plan
document.

Size and level count
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
     - Measured
   * - Cells per partition, synthesized
     -
     - 6,767 with 2,066 flip-flops, without SRAMs (run ``cls_pipe_place_2``)
   * - Cells per partition, as placed
     - 22,000
     - 8,347 without 5,262 taps, before the clock tree and hold repair (run ``cls_pipe_place_1``)
   * - SRAMs per partition
     - 22
     - 22
   * - Cells at the top, synthesized
     -
     - 5,960 (run ``ermera_cls_place_1``)
   * - Cells at the top, as placed
     - 14,000
     - 10,696 without 7,119 taps (run ``ermera_cls_place_1``)
   * - SRAMs in all
     - 176
     - 176

The estimates count cells as placed. A synthesized count has no hold or repair buffers, so it is
compared like with like, as the synthesized count plus the buffers that placement adds. Among those
are about five hold buffers on each of the 74 inputs of each SRAM (the abstract SRAM model asks for
50 ps of hold), about 8,100 per partition, an estimate.

The trie has 10 levels. Ten levels give exactly the 176 SRAMs of the requirements and a 4-bit stride
that covers the key with no remainder. Each level moves the partition by two SRAMs, two stages and a
few hundred cells. The count moves only if the like-for-like comparison calls for it, and 11 or 12
levels need a five-by-three grid of pair slots. Fewer than 10 levels need wider strides at some
levels, with larger nodes.

The first synthesis gave 6,767 cells per partition, and about 8,100 hold buffers on the SRAM inputs
would bring the like-for-like count to about 15,000, two thirds of the estimate. The difference is
in the logic around the SRAMs, which is smaller than estimated (1,021 um2 of cells against 3,000).
One more level would add a few hundred cells and two SRAMs, so no level count in the accepted range
of 8 to 12 reaches 22,000 cells, and each count other than 10 misses the 176 SRAMs of the
requirements. The trie therefore keeps 10 levels, and no logic is added to reach the estimate.

Closure of the top
------------------

The top's timing is repaired on extracted wires after detailed routing. The global router's
estimate is too optimistic for the north zone's input paths: it put a decoder parity register at
+7.7 ps of hold at SS, where the extracted wires of the same route gave -10.9 ps. The flow therefore
has a timing ECO stage on the routed database. It extracts the wires and reads them at both
corners, repairs hold and then setup, mends the slews that the hold repair breaks, and places and
routes only the cells that it added or resized, with every other cell held. A second round mends
the slews of the routed repair, and a third buffers every partition output whose wire outside the
partition exceeds 17 fF, so that the 20 fF load budget holds. A fourth recovers the setup that the
slew and port repairs cost, and keeps 20 ps in hand, because sign-off, which times the partitions
by their views, reads row 3's result hop to the north zone about 12 ps below the ECO's own
extraction (runs ``ermera_cls_large_route_2`` and ``ermera_cls_route_9``). Where a design's
settings cap the share of SLVT cells, a last step gives the SLVT cells with the most setup slack
their RVT twins, which keep the footprint and pins, until the share is reached; clock tree cells
and flip-flops keep their Vt (run ``ermera_cls_large_route_4``).

Hold repair there may not take a setup path below 15 ps. The configuration channel is registered
at the port with no logic in front of the registers but the one gate on ``cfg_out_ready`` (Top
ports), so no input path of the top is both long and short. Until then the decoder's parity
registers took the byte parities of ``cfg_in_data`` as it arrived and were left a window of about
180 ps at SS, where a repair with a 3 ps setup margin put a 67 ps delay cell at one register's D
and broke setup (run ``ermera_cls_route_4``).

At 769.2 ps, on the SLVT trunk, the flow alone leaves +54.4 ps of setup at SS and -14.0 ps of
hold at FF on extracted wires, and the ECO ends at +35.4 and +7.3 ps in its own extraction (run
``ermera_cls_route_7``). In release 1.0, at 833.3 ps, the flow had left +18.8 and +1.2 ps (run
``ermera_cls_route_6``).

The fences are exclusive, so a cell that the ECO adds in front of a fenced register joins that
register's fence. Otherwise it is legalized into the strips beside the north zone's register band,
up to 110 um away.

RTL freeze
----------

The RTL in ``rtl/`` was frozen for release 1.0. It changed once after the freeze, in commit
``bba2b41``, which registers the configuration channel at the top's ports for review finding R13 and
cites the runs that showed the fault. Release 2.0 changes it twice: commit ``20180ed`` folds ECO 1
into the merge, and commit ``0c8010e`` gates each SRAM's clock. Release 2.1 changes the
configuration decoder of both tops in commits ``6cc7d60`` and ``4cb9553``, citing the failing runs
``test=alternate``, ``test=follow`` and ``test=packet`` (run ``bench_responses_1``). An RTL change
must cite a report, a review finding or a failing test.

Large-table derivative (release 3.0)
------------------------------------

Range rules are stored as expanded prefixes, so a trie level runs out of nodes long before the
action tables run out of entries. Release 3.0 adds a derivative that doubles every level's nodes,
from 128 to 256, by building each level from two ``fakeram_256x128`` (16.72 x 84 um, with the
same timing view as the 256 x 64) in place of two ``fakeram_256x64``. The key, the slot format,
the ten levels of 4-bit stride, the action tables (still two ``fakeram_256x64``), the merge, the
update rules, the ports and their budgets, the clock and its modes stay as they are. The
derivative is a second product built beside release 2.0, which stays in main unchanged and keeps
signing off. What changes at the ports is given in the interface specification (Large-table
derivative).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0
     - Derivative
   * - Partition, module and sign-off configuration
     - ``cls_pipe``
     - ``cls_pipe_large``
   * - Top, module and sign-off configuration
     - ``ermera_cls``
     - ``ermera_cls_large``
   * - Partition instances
     - ``u_pipe0`` to ``u_pipe7``
     - ``u_pipe0`` to ``u_pipe7``
   * - Level SRAM and its wrapper
     - ``fakeram_256x64`` behind ``cls_sram_256x64``
     - ``fakeram_256x128`` behind ``cls_sram_256x128``
   * - Action tables
     - ``fakeram_256x64`` behind ``cls_sram_256x64``
     - ``fakeram_256x64`` behind ``cls_sram_256x64``
   * - Design files
     - ``design.json``, ``designs/cls_pipe.json``
     - ``designs/ermera_cls_large.json``, ``designs/cls_pipe_large.json``
   * - Clock
     - ``func`` at 833.3 ps (1g2) and 769.2 ps (1g3), ``shift`` at 10 ns
     - ``func`` at 833.3 ps, ``shift`` at 10 ns

Lookup and updates
~~~~~~~~~~~~~~~~~~

A row of a level is 256 bits, 128 in each SRAM, and holds one node of sixteen slots, so a node
base is a row. With nibble n, the walk reads row ``base`` of SRAM ``n[3]`` and takes lane
``n[2:0]``. Nothing is added to the base any more, so base 255 no longer wraps to row 0. Row
0 of levels 1 to 9 can't be a node, because a child base of 0 means no child, so those levels
hold 255 nodes and level 0 holds 256. Only the selected SRAM is enabled and clocked, through its
own clock gate, as in release 2.0.

The SRAMs have no write mask, so a trie write carries a whole 128-bit word of one SRAM. Its packet
is a header and two data beats, low half first, and a read of a trie level is answered by a
header and two data beats. The request bus down the spine and the partition's ``cfg_req_data``
and ``cfg_rsp_data`` keep release 2.0's widths, so the spine is not widened. A word travels as two
request words and two response words, and the partition writes it in one idle slot once both
halves are in.

Credits count request words, and the partition's queue holds four words. The top spends one credit
on each word, and the partition pulses ``cfg_credit`` once for each word that it frees, the low
half as it leaves the queue for an assembly register and the high half at retirement. Counting a
credit for each request instead would lose one credit on every trie write and hang the channel
after the fourth write to one instance (design review, D1). The decoder sends a trie write's two
words only after its second data beat is taken, so a sender that pauses between the beats never
leaves half a word in the partition. The two response words are separate one-cycle pulses of
``cfg_rsp_valid``, two cycles apart, so the partition's port check holds unchanged, and the
decoder holds all 128 bits until the response has left on ``cfg_out``. The update protocol models
take two-word requests and responses and a reset between the words (Update protocol models).

A parent-slot write rewrites the seven other slots of its SRAM's row, so software writes them back
as they are. The order rules, the one outstanding read and the fence read of level 9 stay as they
are.

RTL from parameters
~~~~~~~~~~~~~~~~~~~

The derivative is built from release 2.0's ``rtl/`` with parameters, not from copies. The word
width, the lane select and the request assembly follow the memory, and every parameter defaults
to release 2.0's value.

.. list-table::
   :header-rows: 1

   * - Parameter or macro
     - Units
     - Release 2.0
     - Derivative
   * - ``WORD_BITS``
     - ``cls_level``, ``cls_pipe``, ``cls_update``, ``cls_readback``
     - 64
     - 128
   * - ``TRIE_BEATS``
     - ``cls_cfg_decoder``
     - 1
     - 2
   * - ``CLS_LEVEL_SRAM`` (macro)
     - ``cls_level``
     - ``cls_sram_256x64``
     - ``cls_sram_256x128``

``cls_pipe_large`` holds one instance, ``cls_pipe #(.WORD_BITS(128)) u_pipe``, so every cell of
the derivative's partition netlist is under ``u_pipe`` (for example
``u_pipe.level[3].u_level.u_sram_b.u_macro``). It is a module of its own so that the abstracts
and timing views of the two partitions have different names. ``ermera_cls_large`` has the ports
and structure of ``ermera_cls`` (``u_decoder``, ``g_row[*].u_station``, ``g_port[*]``), with
``u_pipe0`` to ``u_pipe7`` of ``cls_pipe_large``.

The level picks its SRAM wrapper by the macro ``CLS_LEVEL_SRAM``, and the derivative's design
files define it. A SystemVerilog module type can't be a parameter, and a generate block that
chose between the two wrappers would add a named scope and rename release 2.0's SRAM instances
in its netlist.

Release 2.0's layouts stay as released, because sign-off holds its committed views equal to the
rebuilt ones. With release 2.0's parameters, synthesis must give the released netlists byte for
byte, which ``make release-netlists`` checks by sha256 in CI, and ``make`` must rebuild release
2.0's DEF, netlist and SPEF with their released sha256 before any derivative layout is built (run
``release_rebuild_2``). If that identity can't be had, release 2.0's design is laid out again
from the parameterized RTL and its four configurations are signed off again with every goal, the
views, bus plan and integration notes are renewed, and the README and integration notes say that
the views changed and why. No unit is copied where parameters serve.

The locked testbench and vectors stay untouched. The derivative's bench, simulation models (such
as ``sim/fakeram_256x128.sv``) and vectors (``tests/cases/cls_vectors_large.hex``) are new files,
and the reference model takes the large parameters while it still writes release 1.2's vectors.

Latency
~~~~~~~

The partition keeps release 2.0's stages, so every instance keeps 27 cycles. Each partition is
about 54 um taller than release 2.0's (199 against 145.3 um), and row 3's stations stand about
three and a half partition heights below the north zone, so the key and result hops to row 3
grow by about 3.5 x 54 = 190 um, from about 480 um (run ``ermera_cls_place_1``) to about 670 um.
If a hop fails at the slow corner at placement, every row gets a second station in each
direction, which gives 29 cycles on every instance, and the interface specification says so. The
bound of 30 leaves no room for a partition stage beyond that.

What is fixed
~~~~~~~~~~~~~

The derivative signs off at 1.2 GHz only, in ``cls_pipe_large`` and ``ermera_cls_large``, each of
which includes its locked limits. These hold the same clocks, top port budgets, IR split (0.5%
and 2.5%), layers and SRAM power (2 mW for each ``fakeram_256x128`` and ``fakeram_256x64``) as
release 2.0's, cell ceilings of 24,000 and 28,000, and at the top the goals of at least 8 lookups
per cycle, a latency of at most 30 cycles and a latency spread of 0. The outlines become goals on
``die_area_um2`` at the derivative's RTL freeze. The SLVT share, channels, skew, insertion and
utilization are measured by the project's own scripts, as for release 2.0.

The derivative has spare cells, full scan with balanced chains, the partition's port budgets at
all eight copies, flat timing across both levels in both modes at SS and FF, the bus plan and pin
order, latency in RTL and netlist simulation, hand-off views and integration notes. Power is
measured and reported, with no goal. Release 2.1's testbench stays with ``ermera_cls``, and the
derivative's bench runs the same tests against the model with the large parameters. Release 2.1's four configurations sign off from the same commit as the derivative.

Partition floorplan
~~~~~~~~~~~~~~~~~~~

The 20 level SRAMs take 20 x 16.72 x 84 = 28,090 um2 and the two action tables 2 x 16.72 x 42 =
1,404 um2, by their abstracts. The partition's first synthesis gave 1,021 um2 of cells (run
``cls_pipe_synth_1``), and the derivative widens the write data, the read-back and the lane
select, so about 1,300 um2 is taken. At 52% utilization that gives (28,090 + 1,404 + 1,300) /
0.52 = 59,220 um2, which at 3:2 is about 298 x 199 um, with the 199 um side on the spine. The
outline follows from the first synthesis, as release 1.0's did.

Two rows of 84 um SRAMs fill 168 um of the 199 um height and leave about 31 um for the middle
channel. The walk runs in five pair slots east along the north row (levels 0 to 4) and back west
along the south row (levels 5 to 9), so level 9 ends beside the spine strip, where the two action
tables stand with the merge. The sequencer and the read-back lie in the middle channel. As in
release 2.0, the two SRAMs of a pair face each other across the channel that holds the level's
logic, MY on the west and R0 on the east.

.. list-table:: Pair slots, west (strip side) to east
   :header-rows: 1
   :stub-columns: 1

   * - Row
     - Column 0
     - Column 1
     - Column 2
     - Column 3
     - Column 4
   * - North
     - Level 0
     - Level 1
     - Level 2
     - Level 3
     - Level 4
   * - South
     - Level 9
     - Level 8
     - Level 7
     - Level 6
     - Level 5

Across the width, each row holds 10 x 16.72 = 167.2 um of level SRAMs, and the action tables take
one more 16.72 um column between the strip and column 0, one above the other. That leaves about
298 - 167.2 - 16.7 = 114 um for the strip and the five channels, for example a strip of about
24 um and channels of about 18 um, as in release 2.0.

A third of the M6 tracks, about 66 um of the 199 um (1,037 of about 3,109 tracks at 64 nm), stays
reserved across the full width. It is split into at least four bands, none wider than about
16.6 um, two over each SRAM row, with M6 straps between them. Release 2.0's bands are 16.256 um
wide. Under a band only the M5 straps carry an SRAM's current to the M6 straps beside it. A
``fakeram_256x128`` draws 2 mW / 0.7 V = 2.9 mA over 1,404 um2, half the current density of the
256 x 64. A 0.12 um M5 strap (about 3.9 ohm/um) serving 5.4 um of width under a 16.6 um band
carries about 0.18 mA, and its middle drops 0.18 mA x 65 ohm / 8 = 1.5 mV, about 0.2% of 0.7 V.
One band of 33 um over each row would carry twice the current over twice the length, about
6 mV or 0.85%, against the partition's share of 0.5% (design review, D2). The band positions go
into the floorplan and the integration notes, and the partition's IR drop is judged at its first
placement.

Top floorplan
~~~~~~~~~~~~~

The top keeps release 2.0's arrangement: four rows of mirrored pairs, channels between stacked
partitions of at most 10 um, and the same north zone and spine. With the 50.5 um spine and the
40 um north zone it is about 2 x 298 + 50.5 = 647 um wide and 40 + 4 x 199 + 3 x 10 = 866 um high
with the widest channels. The spine carries the same buses as in release 2.0, so its width holds.

Cell estimates
~~~~~~~~~~~~~~

The partition's estimate is 12,000 cells as placed. Between the first synthesis (6,767 cells, run
``cls_pipe_place_2``) and release 2.0's placement (9,174 cells, run ``cls_pipe_route_3``), about
1.5 cells were added for each of the 22 x 74 = 1,628 SRAM inputs. A ``fakeram_256x128`` has 138
inputs besides its clock (address, write data and the two enables), so the derivative has
20 x 138 + 2 x 74 = 2,908, which gives about 4,400 added cells, and its write and lane logic is
wider than release 2.0's. The earlier rule of about five hold buffers on each SRAM input would
give 14,540 buffers alone, a rate that release 2.0's placement did not show (design review, D5).
The top's estimate is 20,000 cells as placed, against 17,535 in release 2.0 (run
``make_signoff_8``), because the longer spine adds repeaters. The locked ceilings are 24,000
cells for the partition, twice its estimate, and 28,000 for the top, twice the 14,000 of the
requirements' estimate.

First synthesis and placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis of ``cls_pipe_large`` gave 8,751 cells with 2,400 flip-flops and 1,323.5 um2
of cells beside 29,494.1 um2 of SRAMs, and that of ``ermera_cls_large`` 6,613 cells (runs
``cls_pipe_large_place_1`` and ``ermera_cls_large_place_1``). The partition's outline follows
from it: (29,494.1 + 1,323.5) / 0.52 = 59,265 um2, which at 3:2 is 298.08 x 198.72 um. The top is
646.596 x 851.040 um, with a 50.40 um spine, channels of 5.184 um and a north zone of 40.032 um.

The estimates count cells as placed in the final layout, so the placed counts are compared with
release 2.0's at the same stages:

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis
     - Placement
     - Final
   * - ``cls_pipe``, release 2.0 (run ``make_signoff_8``)
     - 6,770
     - 8,466
     - 9,174
   * - ``cls_pipe_large``
     - 8,751
     - 12,151
     - about 13,200
   * - ``ermera_cls``, release 2.0 (run ``make_signoff_8``)
     - 6,345
     - 13,133
     - 17,535
   * - ``ermera_cls_large``
     - 6,613
     - 15,196
     - about 20,300

The final figures of the derivative take release 2.0's growth from placement to the final layout
(1.084 for the partition and 1.335 for the top, where the clock trees and hold repair add their
cells). The top stays on its estimate of 20,000. The partition comes out about 10% over its
estimate of 12,000, because placement added 3,400 cells where release 2.0's added 1,696: the
wider SRAM inputs take about 1.2 added cells each (2,908 inputs) against release 2.0's 1.0 at the
same stage. The partition's planned size is therefore about 13,200 cells as placed, and the
outline above already comes from the synthesized area. Nothing was added or removed to meet an
estimate, and both levels stay well under their ceilings of 24,000 and 28,000.

The four M6 bands are each 16.576 um wide and lie 6.064 to 22.640, 34.736 to 51.312, 147.440 to
164.016 and 176.112 to 192.688 um above the partition's lower edge, 1,036 of its 3,105 tracks,
clear of the action tables. The first placement dropped 0.534% of static IR with release 2.0's
M5 straps at 5.4 um, over the partition's 0.5% share, because each level SRAM feeds its 84 um
height through the three straps over it. The M5 straps therefore stand at 2.7 um, which gave
0.261% (run ``cls_pipe_large_place_1``).

The partition's port budgets follow its longer spine edge. The farthest pin of a 199 um edge lies
about 27 um further from its row's station than on release 2.0's 145 um edge, about 17 ps of wire
and 5 fF, so the input budget is 500 ps (release 2.0 470 ps), the output budget 400 ps (380 ps)
and the load 25 fF (20 fF), with the least delays of 30 and -40 ps and the ``BUFx4_ASAP7_75t_R``
driver kept. At 833.3 ps an input path inside the partition keeps 833.3 - 25 - 500 = 308 ps.

The key and result hops to row 3 met at placement with 115.6 and 127.0 ps of slack at SS, so
every instance keeps 27 cycles and no second station is needed.

Outlines at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

The derivative's RTL froze after its first routed pass (README, RTL freeze). Its synthesis at the
freeze gives 8,748 cells of 1,324.7 um2 beside the 29,494.1 um2 of the 22 SRAMs (run
``cls_pipe_large_route_3``). At 52% that is (29,494.1 + 1,324.7) / 0.52 = 59,267 um2, which at
3:2 is 198.77 um of height. The height rounds down to 736 rows of 0.27 um, 198.72 um, and the
width is 1.5 x 198.72 = 298.08 um, 5,520 sites of 0.054 um, so the partition keeps the outline of
its first placement:

* partition die 298.08 x 198.72 um = 59,234 um2, which the frozen synthesis fills to 52.0%.

The top is two partitions and the spine across, and four partition rows, three channels and the
north zone down. The spine is 50.436 um, so that the east partitions start on the 0.576 um grid of
M3, M5 and M7 (2 x 298.08 + 50.436 = 646.596 um, 11,974 sites). Rows start on the 0.192 um grid
of the M4 and M6 tracks, 0.576 um above the die's lower edge to keep the outer rails inside it,
and the north zone is 40 um deep, rounded up to whole rows. At the 10 um limit, a row pitch of
1,087 x 0.192 = 208.704 um leaves channels of 9.984 um, the widest on that grid:

* top die 646.596 x 865.62 um = 559,706 um2, from 0.576 + 3 x 208.704 + 198.72 = 825.408 um to
  the north zone and 825.408 + 40 = 865.408 um, rounded up to 3,206 rows of 0.27 um.

The routed top has channels of 5.184 um and is 646.596 x 851.040 um = 550,279 um2. These two die
areas become goals on ``die_area_um2`` in the derivative's limits: at most 59,234 um2 for
``cls_pipe_large`` and 559,706 um2 for ``ermera_cls_large``.

Status of the figures
---------------------

The sizes and track counts are arithmetic on the kit's LEF. The 124 ps output path comes from
static timing of one register and one buffer with the kit's SS Liberty. The IR and hold-buffer
estimates above came before layout. Timing, power and IR of the routed levels are measured by the
sign-off runs, with the SRAM's typical-only view, so paths through the SRAMs, power and IR remain
estimates. Flat timing, the partition's budgets on the routed top, the reserved M6 bands and the
two levels' IR sum are measured by the project's own scripts on the routed layouts.
