Ermera-CLS design review
========================

The plan was reviewed against the requirements before design work (R1 to R7), read again
afterwards (R8 to R11), and the signed-off top was read again as its block owner would before
accepting it (R12 to R17). Release 1.0 was then read again (R18 to R20), its layouts were timed at
the 1.3 GHz grade's period of 769.2 ps (R21), and the plan of that grade was reviewed before work on
it (G1 to G5). The plan of ECO 1 (release 1.2) was reviewed before work on it (E1 to E4), and the
serious problems that the ECO met on the way are entered as E5 to E7. After release 1.2 was cut,
seeded draws of the mutants check were read (R22 to R24). The plan of release 2.0 was reviewed
before work on it (P1 to P8), and so was the plan of release 3.0's large-table derivative (D1 to
D5). Each finding gives the failing case, its severity, the fix and the test or run that covers
it. Where the covering run has not been made, the row says so.

Releases 1.0 to 1.2
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Reset kept the SRAM contents and every root base was legal. A key in the first cycle after
       reset walked stale nodes and returned an arbitrary action with kind 1 or 2, unknown in
       four-state simulation. After a reset in mid-traffic, keys followed a retired root into
       reused nodes.
     - Serious
     - The root register has an enable bit that reset clears. While it is clear no SRAM is read
       and every key gets its port default with kind 0. Port defaults reset to 0.
     - ``test=reset`` (seeds 8 and 9) and ``test=lookup``, which disables and enables the root
       while keys run. The four-state ``test=smoke`` run shows no unknown control output after
       reset.
   * - R2
     - The sender held a write's data beat across a reset. The decoder then took that beat as a
       header and the next header as write data, which could overwrite a live node. A reset
       between the two beats of a response had the same effect on ``cfg_out``.
     - Serious
     - The header carries a signature byte and parity, and a beat that fails the check where a
       header is due is discarded and counted. The sender restarts at a packet boundary, and a
       response cut off by reset is lost.
     - ``test=framing`` and ``test=config``.
   * - R3
     - The level-count rule compared a synthesized count with placed estimates. About five hold
       buffers on each of the 74 inputs of 22 SRAMs were missing from it, so the rule always chose
       12 levels, which needs 208 SRAMs against 176 and a pair slot that the four-by-three grid
       lacks.
     - Serious
     - Ten levels, which give 176 SRAMs, unless a like-for-like comparison (synthesized count plus
       the buffers that placement adds) calls for another count. 11 or 12 levels need a
       five-by-three grid.
     - The first synthesis and placement runs of each level, with the choice and its figures in
       the plan (Size and level count).
   * - R4
     - The partition's configuration ports were named like the top's valid and ready channel, but
       carry credits. A testbench written from the names would read a credit pulse as a ready.
     - Minor
     - The partition has ``cfg_req_valid``, ``cfg_req_data``, ``cfg_credit``, ``cfg_rsp_valid``
       and ``cfg_rsp_data``, specified in the interface specification.
     - ``test=stall``, with four requests queued to one instance.
   * - R5
     - With one instance's key bus valid every cycle, its queue fills and ``cfg_in_ready`` falls,
       so packets for the other seven wait. The status read needed an idle slot as well, so it
       could not show the cause.
     - Minor
     - The top answers status reads without an idle slot and flags a request that has waited
       1,024 cycles. The interface specification states the idle-slot spacing of the key source.
     - ``test=stall``.
   * - R6
     - The plan said every chain inverts. A chain of even length of QN-only scan flip-flops
       returns its input unchanged.
     - Minor
     - A chain's polarity is the parity of its length plus any inverters added in stitching, and
       the scan script records it.
     - The scan shift simulation, which expects each chain's recorded polarity. It runs in ``make
       signoff`` and passed at both levels in ``make_signoff_2`` (8 chains at the partition, 72 at
       the top through the eight partitions). A chain record with one polarity flipped made it
       fail (``scan_1``).
   * - R7
     - At about 1.2 W/mm2, bumps 50 um apart taken as one source point each gave about 2% of drop
       at the top, all of its share, while a partition fed over its M6 pins dropped about 0.2%
       against the 1% it was given.
     - Minor
     - 2.5% for the top and 0.5% for the partition. Each rail's bumps are 50 um apart, each taken
       as source points under a 16 um pad.
     - The IR check at both levels, and the sum of the two drops against 3%, both in ``make
       signoff``. In ``make_signoff_2`` the partition dropped 0.435% on VDD and 0.424% on VSS, the
       top 0.606% and 0.659%, and the sum was 1.04% and 1.08% (README, Targets and results).
   * - R8
     - Row 3's clock arrives several hundred picoseconds after the clock entry. The output
       budgets leave 393 ps on results and 353 ps on ``cfg_out`` for the port register's latency,
       clock-to-output and output buffer, and inputs with a 0 ps minimum delay need hold padding
       for the whole latency. If the north zone is clocked early instead, row 3's result hop loses
       the difference on the longest wire. The plan set no latency for the port registers and no
       rule for the steps down the spine.
     - Serious
     - North-zone port registers at most 200 ps after the mean clock arrival from which the
       budgets count, and held within 30 ps of it. The tree absorbs the steps down the spine, and
       a residual step is absorbed by the fallback result stations (plan, Clock tree).
     - Built twice: by the tree builder (``ermera_cls_route_1`` to ``_4``) and by the trunk
       script of R12 (``ermera_cls_route_6``). On the trunk, the north zone, the stations and the
       partitions' port registers lie within 3 ps of one another at SS as balanced, and the top's
       sign-off port skew check and flat timing at SS with 5% OCV pass (``make_signoff_2``,
       ``flat_timing_4``).
   * - R9
     - A write header is taken, then ``rst_n`` pulses while the sender holds the data beat valid.
       After reset the beat is taken where a header is due. Node data can hold the signature, a
       write opcode and even parity, so it passes the check, the next real header becomes its
       data, one word is corrupted and the first new write is lost. Random data seldom matches,
       so random tests miss it.
     - Serious
     - The first beat accepted after a reset is discarded without a check and is not counted. The
       sender then sends one all-zero beat before its first header (interface specification,
       Header check).
     - ``test=framing``, with a data beat shaped as a valid header held across a reset.
   * - R10
     - The partition shows its reserved M6 bands free, but the top routes to M7 and sees them as
       free M6, over the partitions and in the spine, where M6 carries the wires from the stations
       to the partition pins. A chip bus entering a band from the west meets top metal. Both
       levels pass DRC, LVS and timing, and the fault shows only at chip integration.
     - Serious
     - The top keeps its signal and power metal off the bands from its west edge to its east
       edge, spine included, and shows them free in its abstract (plan, Floorplan, Top).
     - The top floorplan blocks the bands edge to edge (``ermera_cls_place_1``). The routed top
       has no top shape on M6 in a band (``ermera_cls_route_1``, and every top since). The top's
       abstract from ``make handoff`` shows the bands free from edge to edge, and its read-back
       check holds them against its obstructions (``ermera_cls_route_6``).
   * - R11
     - Instance 3 gets a key every cycle, four writes fill its queue and a fifth waits in the
       decoder, so ``cfg_in_ready`` falls. A status read sent to find the cause waits behind the
       fifth write and is never taken while the stall lasts. A test with one to four waiting
       writes passes.
     - Minor
     - When a stall flag rises, the top sends a status packet of its own on ``cfg_out`` with
       identifier 0xFFF, without any request (interface specification, Responses).
     - ``test=stall``, with a fifth write and a status read waiting behind it.
   * - R12
     - The plan asks for a trunk down the spine with a tap per row and equal stubs to each row's
       ``clk`` pins. The flow gave the whole clock net to the tree builder, which put about
       490 ps of insertion between the ``clk`` pin and every register, with row 3's partition
       port registers 51 ps after their stations at SS. Each new partition view gave a new tree
       and new misses, and the top closed only through its timing ECO (``ermera_cls_route_4``).
     - Serious
     - A script builds the trunk by query: a root under the ``clk`` port, a buffer on M7 at each
       row's ``clk`` pin height, a tap per row, a head per row with stubs of 24.7 um to both
       ``clk`` pins, and heads for the north zone's registers and clock gates. The tree builder
       makes only the levels under the heads. A second script balances the branches with delay
       buffers against the partition's insertion, sharing the delay that branches need alike,
       and every run reports the taps, the ``clk`` pins and the spread of the port registers at
       SS and FF (plan, Clock tree).
     - ``ermera_cls_route_6``: the flow before its ECO gave setup +18.8 ps at SS and hold +1.2 ps
       at FF (-7.1 and -10.9 ps before). A build on the placed partition's views
       (``ermera_cls_route_6``, Two views) put the taps at the same places with the same insertion.
   * - R13
     - ``cfg_in_data`` went straight into the byte-parity registers and the read decode, and
       ``cfg_out_ready`` into the enable of the output register's clock gate. The parity
       registers had a window of about 180 ps at SS between setup and hold, the hold repair
       broke setup there, and the worst flat setup path ran from ``cfg_out_ready``
       (``ermera_cls_route_4``, ``flat_timing_2``).
     - Serious
     - Port registers take ``cfg_in_valid`` and ``cfg_in_data`` with no logic in front, and a skid
       register holds a beat that the decoder cannot take. ``cfg_out_ready`` goes into a
       register and, besides it, only to ``cfg_out_valid`` through one gate, so no clock gate
       sees it, and a response beat is taken at most every other cycle. The interface
       specification and the reference model give the new cycles (Responses, Reset).
     - Every configuration test, at the new cycles (``test=config``, ``framing``, ``stall``,
       ``reset``). At placement the configuration inputs have 298.8 ps of setup slack (32.1 ps
       before).
   * - R14
     - Synthesis merges the four rows' read responses in one gate a bit, which the placer put at
       y = 342 um, halfway down the spine, so row 0's response ran south and back.
     - Minor
     - The merge gates join the north zone's fence, so each row's response runs straight north.
     - The bus plan, which gives the route length of the response buses before and after
       (``ermera_cls_route_4`` and ``ermera_cls_route_6``).
   * - R15
     - The testbench let results and responses stay valid until the fifth edge after ``rst_n``
       fell, one edge later than the interface specification states, so a result still valid at
       the fifth edge passed.
     - Minor
     - The testbench checks the specified edge. The RTL meets it, so no RTL change followed.
     - ``test=reset`` (seeds 8 and 9) at the top, and at the partition's own configuration.
   * - R16
     - Flat timing read run-time copies of the kit's sequential libraries with the clock gate's
       arc condition removed, so that the shift mode kept its checks (``flat_timing_1``).
     - Minor
     - The flat shift sessions and the port budget sessions hold each clock gate's test enable at
       0 by case analysis and read the kit's libraries unaltered.
     - ``flat_timing_3`` and ``port_budgets_3``: the same endpoints and figures as with the
       copies.
   * - R17
     - R8 and R10 stood as not built and not written after both had been built.
     - Minor
     - Both rows now name the runs that cover them.
     - This table.
   * - R18
     - R6 still read "Not written yet" and R7 "Not run yet", though the scan shift simulation and
       the IR sum run in ``make signoff`` and passed in ``make_signoff_2``.
     - Minor
     - Both rows name the runs that cover them.
     - This table.
   * - R19
     - ``make signoff`` printed the SLVT share of the placed layouts (4.5% and 8.9% in
       ``make_signoff_2``) without naming the stage, while sign-off gave 2.9% and 17.0% for the
       final layouts. The lines read as one count, although the two stages differ by 8.1
       points at the top.
     - Minor
     - The cell count must be given the stage whenever it judges the share, and names the stage
       and the design in its verdict line. ``make signoff`` is to count the final layouts beside
       the placed ones.
     - The cell count stops on a share over the limit, a missing design file, an empty LEF folder,
       a layout without standard cells and a limit without a stage. On the release 1.0 layouts it
       gives 4.5% and 8.9% placed, and 2.9% and 17.0% final, equal to sign-off's figures. In
       ``make_signoff_3`` it counted 7.5% and 9.3% placed and 7.7% and 20.9% final.
   * - R20
     - The records of sign-off and flat timing runs gave slacks but not paths, so a miss could not
       be traced to its class or to the part of the delay that caused it.
     - Minor
     - Each record names the worst setup and hold path at each level and corner, with start, end,
       slack and the largest parts of the delay (clock skew, cells, wires, hold buffers).
     - ``measure_1g3_1`` and ``make_signoff_3`` are written this way, from the reports read by hand.
       Since ``make_signoff_4``, ``scripts/path_split.py`` writes the split of every sign-off run's
       worst paths (``make signoff-paths``) and of each flat session's (``make flat-timing``), and
       fails on a report it can't read. The older records were left as they were.
   * - R21
     - Timed at 769.2 ps, the release 1.0 layouts miss setup at SS by 35.6 ps at the partition (81
       endpoints) and by 51.1 ps at the top (86 endpoints). Every miss but one is on a port path or
       a hop between the north zone and row 3's stations. The other is the logic into
       ``cfg_in_ready`` (-6.2 ps), and nothing inside the partition misses (worst +18.0 ps). At the
       top, both clocks of such a path arrive 450 to 550 ps after ``clk`` and share only the root
       buffer, so the early and late arrivals of the two branches take about 65 ps of the cycle.
       At the partition's ports they take about 31 ps. The failing input paths of both levels also
       carry 73 to 224 ps of hold buffers at SS, although they hold by 44 to 58 ps at FF.
     - Serious
     - Both levels' clock trees are built from SLVT buffers, which took the port registers' mean
       insertion from 495.7 to 417.6 ps at SS. The partition's budgets became 470 ps in and 380 ps
       out with 30 ps of least delay on the station inputs, so their hold buffers went. The layout
       is built at 769.2 ps, where the flow's repair sized row 3's hops up. No RTL changed, since the
       partition's SRAM read, bank and slot select and next-address paths had room (+278.4 and
       +54.5 ps).
     - ``measure_1g3_1`` shows the failing case. In ``make_signoff_3`` the 1.3 GHz sign-off passed
       at both levels (setup +37.8 and +16.6 ps), flat timing gave +17.2 ps and the port budgets
       held at all eight copies (``cls_pipe_route_2``, ``ermera_cls_route_7``).
   * - G1
     - Spare scan flip-flops left out of the chains fail both levels' own chain checks, which
       count every placed scan flip-flop as chained. Plain flip-flops fail the check that every
       flip-flop has scan, and tied clock pins leave registers unclocked for the clock and
       constraint checks.
     - Serious
     - Spare flip-flops are scan flip-flops clocked from the local branch of the tree, with D tied,
       stitched into the local chain and recorded in the chain file. Spare gates have their inputs
       tied and their outputs open.
     - The scan shift simulation (8 and 72 chains) and the chain checks of both levels passed on
       the layouts with spares in ``make_signoff_3``, with all 28 and 44 spare flip-flops stitched.
   * - G2
     - Sign-off runs the power workload at the design file's period and holds it to the SDC's
       within 1%. With one design file at 833.3 ps the 1.3 GHz power and IR checks fail, and at
       769.2 ps the 1.2 GHz ones do.
     - Serious
     - Each grade has its own design file, equal but for the clock. The top's 1.3 GHz
       configuration takes the partition's 1.3 GHz report, and every script that reads a period
       takes the grade's.
     - Power and IR passed in all four sign-off configurations in ``make_signoff_3``.
   * - G3
     - A release run allows nothing open, so a 1.3 GHz grade still open after three attempts would
       stop a release run of all four configurations.
     - Serious
     - Release 1.1 is then cut from the release runs of the configurations that pass, each in its
       own folder, and the README says which grade is signed off. The bare ``*`` row of the locked
       open-item list admits ``NAME:CHECK`` rows, as ``signoff lock`` and ``signoff run --only
       lock`` both showed.
     - All four configurations passed, so release 1.1 is cut from a release run of each, each in
       its own folder, and the fallback was not needed (``release_2``). The README says that both
       grades are signed off.
   * - G4
     - The chip balances the parsers and the traffic manager to the block's clock insertion (about
       495 ps at SS, ``ermera_cls_route_6``). Lowering it on the layout that replaces release 1.0
       moves every port path of the chip by the difference, at 1.2 GHz too.
     - Serious
     - The integration notes and the hand-off views give the new insertion at SS, TT and FF for
       both grades, and the README lists it as a change from release 1.0 that the chip's clock
       balancing must take up.
     - The integration notes (Clock) give the routed insertion of ``ermera_cls_route_7`` (411.3,
       308.2 and 251.8 ps at SS, TT and FF, against 488.3, 360.8 and 289.1 ps), the views of both
       grades carry it, and the README lists the change.
   * - G5
     - The plan's answer to a missed result hop was an extra station on every row (29 cycles),
       which the locked testbench's 27 cycles forbid in the faster grade.
     - Minor
     - Stations are moved, repeated and layered again, one each way per row, and the latency stays
       at 27 cycles.
     - In ``make_signoff_3`` the testbench and the netlist latency run gave 27 cycles on every
       instance at both periods, and the station hops met the top's 1.3 GHz sign-off. The hops of
       the release 1.0 top had missed by up to 36.7 ps at 769.2 ps (``measure_1g3_1``).
   * - E1
     - The testbench package names the locked vector file. Its write of range entry 1 of instance
       0 with priority 0 and its later lookup that expects a range hit with that action fail
       under the new rule, and so do 23 more of its 384 lookups, so the vector run fails in both
       top ECO configurations.
     - Serious
     - Release 1.2's vectors are a new file, ``tests/cases/cls_vectors_eco1.hex``, written by the
       patched model, and release 1.2's testbench reads it. Release 1.1's file stayed with release
       1.1 and left main with the fold.
     - ``test=vectors`` passed in ``ermera_cls_eco1`` and ``ermera_cls_eco1_1g3`` and in the
       released configurations (``make_signoff_6``). From release 2.0, ``make vectors-check``, in
       CI and ``make signoff``, has the folded model write the file again and compares every line
       after the first, and it was seen failing on changed copies (``own_checks_failing``).
   * - E2
     - The released partition configurations take release 1.1's synthesis as ``files.synth``.
       Equivalence of the ECO's netlist with it fails on ``res_kind`` for a range entry of
       priority 0 with no exact hit, and gate-level simulation of the patched workload fails.
     - Serious
     - A synthesis of the patched copy was the ECO configurations' ``files.synth``. From release
       2.0 ``rtl/`` holds the rule, and the released configurations take its synthesis.
     - ``equiv``, ``rtl`` and ``gatesim`` passed in ``cls_pipe_eco1`` and ``cls_pipe_eco1_1g3``
       (``make_signoff_6``).
   * - E3
     - The top's layout is unchanged, so its ECO configurations sign off release 1.1's DEF. A
       frozen start of that DEF stops the frozen check, and its goals get no figures.
     - Minor
     - The top's frozen start is release 1.1's routed ``6_final.odb``. The check reads it through
       open OpenROAD, which can't read the layout tool's schema, so the start is that database
       written out as DEF (E7).
     - ``frozen`` passes at the top with no cell added, removed, moved or resized and every layer
       unchanged (``make_signoff_6``).
   * - E4
     - The interface specification said that a lone range hit wins. For a range entry of priority
       0 and no exact hit it gave kind 1 where release 1.2 gives kind 0, and the testbench is
       written from it.
     - Minor
     - The specification states the rule in Action tables and merge, with a table of every
       combination, the cases in Where requests meet, and a note for software written for release
       1.1.
     - ``test=withdraw`` checks each combination against a table typed from that section. In
       release 1.2 it failed on release 1.1's RTL (``make bench-eco1-negative`` at ``7755476``).
       From release 2.0 it is a run of every released configuration.
   * - E5
     - ``detailed_route -top_routing_layer M5``, meant to keep the ECO's wires off M6, took every
       net with wire on M6 as out of range and routed 2,352 nets anew, with 64,304 violations and
       a layout whose extraction was refused.
     - Serious
     - Only the ECO's nets are held to M2 to M5, by the router's per-net command behind a hook of
       the tools' make include. Nets that only gain a pin keep their wires, so the one whose
       released wire runs on M6 keeps it.
     - ``cls_pipe_eco1_1``: 34 nets rerouted and the M6 and V5 masks unchanged in the frozen check.
   * - E6
     - The frozen table's ``layers`` key names the layers that the check holds unchanged. Listing
       the ECO's changed layers there, M1 to M5 and V1 to V4, failed the check on each of them.
     - Minor
     - The partition's frozen table lists V5 and M6, the layers that keep release 1.1's masks, and
       the record names the changed ones.
     - ``frozen`` in ``cls_pipe_eco1`` and ``cls_pipe_eco1_1g3``.
   * - E7
     - The frozen check could not run at the top: its start, ``6_final.odb``, has a database schema
       that open OpenROAD does not read.
     - Serious
     - In release 1.2, ``make start-ermera_cls-eco1`` wrote that database out as DEF with the
       layout tool, and the top's frozen table started from it. It differs from the signed-off DEF
       only in the routing blockages of the M6 bands, which the final stage removes. Release 2.0
       has no frozen table.
     - ``frozen`` passed at the top in ``ermera_cls_eco1`` and ``ermera_cls_eco1_1g3``. Tried
       again in ``release_3``: OpenROAD 26Q2 still refuses the database (schema 0.139 over
       0.129).
   * - R22
     - The testbench leaves alive mutants that drop one bit of a child pointer's or a leaf's zero
       test, hold a row address bit of one SRAM, or let a request to SRAM B enable SRAM A. Its
       tries place nodes only at odd bases and 255 and draw random entry indices, so a value with
       one bit set seldom occurs, and it writes the two SRAMs of a level in an order that hides
       the second case.
     - Minor
     - Release 1.2's testbench patch adds ``test=rows``: every SRAM row 0 and row of one bit
       written and read, nodes, leaves and entries at values of one bit at every level of every
       instance, both SRAMs of a level written in both orders. From release 2.0 the locked
       testbench is release 1.2's, so every released configuration runs it.
     - ``mutant_draws_1``: five survivors of the ECO configurations' seeded draws caught, and
       five hand-made copies of the RTL each failing ``test=rows``.
   * - R23
     - The partition's own port rules (read data and results 0 while their valid is low,
       responses and credits of one cycle) are checked by no run: the top ORs the partitions'
       read data, so a partition that holds its read data one cycle too long passes every run.
     - Minor
     - ``make bench-ports`` binds the port check of release 1.2's testbench into every
       ``cls_pipe`` and runs the partition's runs over ``rtl/`` at both grades, in ``make
       signoff`` and ``make ci`` (``make bench-eco1-ports`` on the patched copy in release 1.2).
       The sign-off bench may not reach inside the design under test, so the sign-off mutants
       check still counts the mutant as a survivor (``tb/pending``).
     - ``mutant_draws_1``: control mutant 109 of seed 7 fails all four runs at both grades with
       the port check, and none without it. ``own_checks_failing``: the same change and a copy
       whose read data stays one cycle stop all four runs of ``make bench-ports``.
   * - R24
     - With the decoder's hold after the data beat of a write to an instance without a credit
       dropped, a status read right behind that beat is answered while the write waits, where
       the specification has every other packet wait. The stall test sends the next packet at
       once behind the header, whose own hold covers it, so no run sees the case.
     - Minor
     - Release 1.2's testbench patch adds a last part to ``test=stall``: the fifth write's data
       beat four cycles after its header, with a status read right behind it, which must not be
       answered for 200 cycles. From release 2.0 the locked testbench is release 1.2's, with this
       part.
     - ``mutant_draws_1``: the top's seed 3 mutant 18 caught; a copy of the RTL without the hold
       fails ``test=stall`` alone.

Release 2.0
-----------

The plan of release 2.0, which gates each SRAM's clock by its enable on new base layers, was read
before work on it, with the landed run records and the SRAM's timing view at hand. P1 to P5 are
its serious findings, and P6 to P8 its minor ones. Run ``make_signoff_8`` signed off release
2.0's layouts in all four configurations, with every power goal met.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The first plan took 44 mW of each partition's 122.6 mW as SRAM power and about 79 mW as
       logic, and aimed the saving at the logic. The first routed partition records 118.1 mW in
       the SRAMs (``cls_pipe_route_1``): the 2 mW that the limits add to each, and the view's
       clock energy of 1.345 pJ on every edge, enabled or not. The logic, clock tree included,
       draws about 4.4 mW, so a cut of a tenth was nearly three times all of it.
     - Serious
     - Each SRAM's clock is gated by its enable, which takes at least 3.2 mW off each level at
       1.2 GHz even if every walk reaches every level. The goal is a fifth less power at each
       level and grade. The plan says that the saving is an estimate on the typical-only SRAM
       view, which charges a disabled edge as much as an enabled one.
     - ``power_measure_1``: release 1.2 split by group, unit, cell class and SRAM enable rate
       before any change (SRAMs 118.079 of 122.559 mW at 1.2 GHz, logic 4.480 mW, every SRAM
       clocked in every cycle and enabled in 6.2% to 21.2%). The power goal of sign-off in all
       four configurations (``make_signoff_8``: 60.2 and 61.3 mW in the partition, 493.5 and
       503.4 mW in the block), split in ``power_measure_2``.
   * - P2
     - The power goals were said to be in the locked limits, which held none. Sign-off would give
       ``SIGNOFF PASS`` with the power never judged, or against a goal that the project wrote
       itself and could change.
     - Serious
     - The four locked limits files hold goals on ``power_mw``: 98.0 and 103.0 mW for the
       partition, 797.2 and 838.3 mW for the block. Each file passes ``signoff validate``.
     - The lock check, in CI and in every sign-off run, and the power goal in each
       configuration, both passing in the four runs of ``make_signoff_8``.
   * - P3
     - Release 1.2's port check ran only through the ECO's copy and design files, which leave
       main with the fold. Holding the read-back word still while unused, a measure of the first
       plan, is the mutant that only this check sees (read data that stays after
       ``cfg_rsp_valid`` falls), so sign-off would pass with the partition off its interface.
     - Serious
     - The port check runs as an ordinary target over ``rtl/``, ``make bench-ports``, at both
       grades, in CI and ``make signoff``. The measure was dropped with the first plan.
     - ``make bench-ports`` in CI and ``make signoff``. It was seen failing on a copy whose read
       data stays one cycle after ``cfg_rsp_valid`` falls (``own_checks_failing``).
   * - P4
     - The top's own logic draws 12.0 mW at 1.2 GHz and 13.0 mW at 1.3 GHz, and the plan named no
       saving there. With eight partitions at a goal a tenth below 122.6 mW, the block came to
       8 x 110.3 + 12.0 = 894.4 mW, above its own goal of a tenth below 992.5 mW (893.3 mW).
     - Serious
     - The block's goal is eight partitions at their goal and the top's own logic of release 1.2
       with a tenth in hand: 8 x 98.0 + 13.2 = 797.2 mW and 8 x 103.0 + 14.3 = 838.3 mW.
     - ``ermera_cls`` and ``ermera_cls_1g3`` with their power goals: 493.5 mW against 797.2 and
       503.4 mW against 838.3 (``make_signoff_8``), with the top's own logic at 12.0 and 13.0 mW.
   * - P5
     - An enable taken from a new register adds flip-flops, and new base layers stitch the chains
       again, so the chain lengths and polarities in the integration notes would change while
       the plan said the chains stay as they are.
     - Serious
     - The scan ports, chain count and balance stay, the lengths may change, and the integration
       notes give the new ones. Each SRAM's gate takes that SRAM's own enable, which is formed
       from registers, so no register is added for it.
     - The scan shift simulation through every chain (``make ci-scan``, in CI on the placed
       levels and in ``make signoff``), and the integration notes' chain table from the routed
       partition (``make integration-tables`` in ``make_signoff_8``). The chains came out with
       release 1.1's count, lengths and polarities at both levels.
   * - P6
     - Release 2.0 was not to be cut with a goal missed, while the requirements let a release go
       on from the best routed database with the miss listed.
     - Minor
     - A goal still missed after three different, well-founded attempts stays in ``tb/pending``
       and the README with its best figure and cause, and release 2.0 goes on from the best
       routed database, with the README saying what is not signed off.
     - No goal was missed (``make_signoff_8``), and release 2.0 is cut with every configuration
       signed off (run ``release_4``).
   * - P7
     - The power workload is set in the design files, which the lock does not hold, so a lighter
       run could meet the goals.
     - Minor
     - The plan pins the run ``+test=workload +seed=1`` over the whole run, and the measurement
       record compares the workload's length and annotated pins with release 1.2's.
     - ``power_measure_1`` gives release 1.2's workload: 40,208 cycles at both grades, every pin
       annotated (38,072 in the partition, 47,179 at the top). ``power_measure_2`` gives release
       2.0's: the same 40,208 cycles, every pin annotated (38,375 and 48,444 with the gates).
   * - P8
     - The first plan's 1.3 GHz partition goal, 116.0 mW, was 9.98% below release 1.2's
       128.9 mW, short of the tenth that it stood for.
     - Minor
     - The goals were set again with P1, at a fifth below release 1.2 and rounded down (98.0 and
       103.0 mW).
     - The locked limits, held by the lock check.

Release 3.0
-----------

The plan of the large-table derivative (plan, Large-table derivative) was read once before work
on it, from the requirements and the whole plan, for failures in ordinary operation, at limits,
errors and mode changes, and against the budgets. D1 to D3 are its serious findings, and D4 and D5
its minor ones. The review's own checks of the outline (298 x 199 um for 59,220 um2 at 52%), the
top, the SRAM count of 176, the latency of 27 cycles (29 with the fallback stations) and the
spine's wires found no fault.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The top spent one credit on each request word and regained one on each ``cfg_credit``
       pulse, while the partition pulsed once as it retired a request. A trie write is two words
       and one retirement, so every trie write lost a credit. After a reset, the fourth trie write
       to one instance sent its low half on the last credit, and its high half waited for a credit
       that only this write's retirement could return. ``cfg_in_ready`` then stayed low for every
       instance until a reset. A new node takes two such writes and its publication a third, so
       the first subtree built after a reset hung the channel. Counting one credit for each write
       instead overfilled the queue of four words.
     - Serious
     - Credits count request words and the queue holds four words. The partition pulses
       ``cfg_credit`` for each word that it frees, the low half as it leaves the queue for the
       assembly register and the high half at retirement. The decoder sends a trie write's two
       words only after the second data beat is taken. The update protocol models take two-word
       requests and responses and a reset between the words (interface specification,
       Large-table derivative).
     - The models' check (``make model``, Update protocol models). The derivative bench's run
       ``+test=credits``, eight trie writes in a row to one instance under a key stream with an
       idle slot every 128 cycles, then a status read that expects four free credits, and its run
       ``+test=pause``, a sender that pauses between a trie write's data beats. The model of the
       derivative's messages passes, and its variant with release 2.0's counting finds the hang
       (doc/update_model.rst); both runs pass on the derivative's RTL and are in CI.
   * - D2
     - Release 2.0 reserves one 16.256 um M6 band over each of its three SRAM rows. The
       derivative's partition is 199 um high with two SRAM rows, and a third of its M6 tracks is
       about 66 um, so one band over each row would be 33 um wide. Under a band only the M5 straps
       carry a 256 x 128 SRAM's 2 mW to the M6 straps beside it. With 0.12 um M5 straps at 5.4 um
       pitch and about 3.9 ohm/um, that gives about 6 mV at mid-band, 0.85% of 0.7 V, against the
       partition's share of 0.5%. Release 2.0's partition already drops 0.482% at a clock buffer
       of its register tree (``cls_pipe_route_3``).
     - Serious
     - At least four bands, none wider than about 16.6 um, two over each SRAM row, with M6 straps
       between them, which gives about 1.5 mV under a band (plan, Partition floorplan). The band
       positions go into the floorplan and the integration notes.
     - The partition's IR drop at its first placement (run ``cls_pipe_large_place_1``), and later
       in its sign-off run. Four bands of 16.576 um with release 2.0's M5 straps at 5.4 um gave
       0.534% at the first placement, over the share, so the M5 straps stand at 2.7 um, which gave
       0.261% (run ``cls_pipe_large_place_1``). The sign-off run is still to come.
   * - D3
     - The plan guarded release 2.0 only by the equivalence of its synthesized netlist with the
       released one. An equivalent netlist with other names or structure is placed and routed
       differently by ``make``, so release 2.0's rebuilt views no longer equal the committed ones,
       its four configurations fail sign-off's rebuilt check, and the bus plan and integration
       tables, generated from release 2.0's routed top, no longer describe what main builds.
     - Serious
     - With release 2.0's parameters, synthesis gives the released netlists byte for byte, and
       ``make`` rebuilds release 2.0's DEF, netlist and SPEF with their released sha256. The
       level's SRAM wrapper is chosen by the macro ``CLS_LEVEL_SRAM``, so no generate block
       renames release 2.0's instances. If the identity can't be had, release 2.0 is laid out and
       signed off again in its four configurations, and its views, bus plan and integration notes
       are renewed and say why. No unit is copied where parameters serve, and the locked
       testbench and vectors stay untouched.
     - ``make release-netlists``, in CI: synthesis of release 2.0's parameters compared with the
       released netlists by sha256, to be seen failing on a copy whose RTL renames one signal. The
       run record ``release_rebuild_2``: ``make`` rebuilds release 2.0's DEF, netlist and SPEF
       with the released sha256. Both passed at commit ``cd0334d``, and the check was seen
       failing on a copy that renames a level register (run ``release_rebuild_2``).
   * - D4
     - The response side of a two-word read was not planned. The released port check holds
       ``cfg_rsp_valid`` to one-cycle pulses, so two response words in consecutive cycles fail
       it, and ``cfg_out`` offers a beat at most every other cycle, so the decoder must keep the
       word until its last beat has left.
     - Minor
     - The two response words are separate pulses two cycles apart, low half first, and the
       decoder holds all 128 bits until the response has left on ``cfg_out``. The port check is
       bound into the derivative's partitions unchanged (interface specification, Large-table
       derivative).
     - ``make bench-ports-large``, the locked port check bound into every ``cls_pipe_large``. The
       derivative bench's run ``+test=beats``, a reset and a header failure between the beats of
       a trie write and of a trie response. Both pass on the derivative's RTL and are in CI:
       ``make bench-ports-large`` over the derivative's runs with the check bound into all eight
       partitions, and it was seen failing on a copy whose response register holds its word after
       ``cfg_rsp_valid`` falls (run ``sram_enables_1``).
   * - D5
     - The derivative's cell estimate contradicted the plan's rule of about five hold buffers on
       each SRAM input, since 2,908 inputs would give 14,540 buffers.
     - Minor
     - Release 2.0's placement showed about 1.5 added cells for each SRAM input between synthesis and
       placement. The estimate of 12,000 placed cells, with its locked ceiling at twice that,
       rests on that rate (plan, Cell estimates).
     - The cell count at the first synthesis and placement of ``cls_pipe_large`` (run
       ``cls_pipe_large_place_1``): 8,751 cells at synthesis and 12,151 at placement, about
       1.2 added cells for each SRAM input, so the planned size is corrected to about 13,200
       (plan, First synthesis and placement).
