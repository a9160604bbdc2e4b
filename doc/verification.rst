Ermera-CLS verification
=======================

The top level, ``ermera_cls``, is verified by one self-checking testbench, ``ermera_cls_tb``,
written from the interface specification and the plan. It drives every port of the top, keeps its
own model of the tables of all eight instances and compares every output bit on every clock edge,
whether the output's valid is high or not. The partition is tested where it stands, as
``u_pipe0`` to ``u_pipe7`` inside the top. A reference model in Python covers the same lookup,
merge and configuration rules and cross-checks the testbench's own model through a vector file.
The testbench in ``tb/`` is release 1.2's, which adds the priority-0 rule and two runs to release
1.1's (Priority 0 in the merge, below). Its checks of ``cfg_out`` and of the top's own status
packet follow the offer rule of the current interface specification, and three further runs
drive ``cfg_out_ready`` as a management block that waits for a valid beat does (Runs, below).

Running it
----------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make bench``
     - Builds the testbench in Verilator and runs every entry of the bench's plusargs in
       ``design.json``, with the clock period appended as the sign-off command does. Each run
       prints its verdict and time, and the target fails if any run fails.
   * - ``make bench-fourstate``
     - A short four-state run (``+test=smoke``) in the simulator. It fails if any result or
       configuration control output is unknown once the reset has acted.
   * - ``python3 model/cls_model.py --self-test``
     - The reference model's own checks.
   * - ``make vectors-check``
     - Runs the model's self-test, writes the lookup vectors that the ``vectors`` run reads into
       ``build/vectors`` (``python3 model/cls_model.py --vectors FILE --seed 1``), and fails if any
       line after the first differs from ``tests/cases/cls_vectors_eco1.hex``. CI runs it.
   * - ``make bench-ports``
     - The partition's four runs at 833.3 ps and 769.2 ps with the partition's port check bound
       into every ``cls_pipe`` (Partition port check, below). CI and ``make signoff`` run it.
   * - ``make bench-gates``
     - The top's twelve runs at 833.3 ps and 769.2 ps with the SRAM clock gate check bound into
       every SRAM wrapper (SRAM clock gate check, below). CI and ``make signoff`` run it.

The sign-off command runs the same bench with ``signoff run signoff/ermera_cls.toml --only
lock,design,bench``, and for the partition with ``signoff/cls_pipe.toml``. The tool that runs each
step is listed in the README of ``tools/``.

To look into a failing run, run the binary under ``build/bench/obj`` with the run's plusargs and
``+period_ns=0.8333``. Add ``+trace`` to print every beat taken on ``cfg_in`` and ``cfg_out`` and
every reset, and ``+verbose`` to print every mismatch rather than the first 40.

How the testbench checks
------------------------

Inputs change on the falling edge of ``clk``, and outputs are sampled on the rising edge before
the design's registers change. The testbench keeps its own copy of the two-stage reset
synchronizer, so it knows at which edge the reset is in force and at which edge the first key and
the first beat must be taken.

Every result is matched with the key that caused it. Its latency, from the edge at which the key
port register took the key to the edge that loaded the result port register, must be exactly 27.
A result that is one edge late is reported twice: once as missing at edge 27 and once with its
latency. While ``resN_valid`` is low, ``resN_tag``, ``resN_action`` and ``resN_kind`` must be 0.
While ``cfg_out_valid`` is low, ``cfg_out_data`` must be 0, except in the cycle after a beat was
taken, in which it must still hold that beat.

The testbench cannot see when a request takes its idle slot, so it checks the ordering rule of
the specification instead of a fixed cycle. Each instance's requests are numbered in the order in
which their last beat was taken on ``cfg_in``. A result must equal the lookup in the tables after
some prefix of that sequence, and the prefixes must never go backwards from one result to the
next. The prefix is at most the number of requests taken up to the key's own edge, and at least
the number confirmed by a read response seen before the key was offered. A read must return the
item after every earlier request to its instance.

Responses must arrive in the order of the reads, with the header the specification gives. A beat
is taken in a cycle in which ``cfg_out_valid`` and ``cfg_out_ready`` are both high. A beat that
was not taken must still be on offer, unchanged, in the next cycle. In the cycle after a beat was
taken, ``cfg_out_valid`` must be low, so a beat is taken at most every other cycle. The data beat
of a response must be offered exactly two cycles after its header was taken. The
``cfg_out_ready`` patterns of the runs (always, random at 20% to 60%, never for a while, high in
every other cycle, and high in each cycle after one with ``cfg_out_valid`` high) give each case
many times. On ``cfg_in`` the port takes a beat a cycle before the decoder sees it, so after a read
header one more beat may be taken, but no second one until the data beat of that read's response
has been taken. The testbench keeps the discard count itself and compares it, the stall flags and
the free credits in every status word. The word of the top's own packet must hold what the test
expects in the cycle in which the packet's header is first offered.

After a reset the writes that were still in flight are either applied or lost. The testbench reads
back every item that they touched, checks that the writes kept form a prefix of those sent, and
sends the lost ones again. Like the management block, it finishes the beat that it was offering,
sends one all-zero beat, and then starts again at a packet boundary.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 52 15 15

   * - Run
     - What it covers
     - Finding
     - Result
   * - ``test=workload``
     - Keys on every port of every instance right after reset, which must all get action 0.
       Tries with structured port, S-VID and C-VID entries in all eight instances, then a key on
       every instance in every cycle for 2,048 cycles. Prints ``FIGURE lookups_per_cycle``,
       ``FIGURE latency_cycles`` and ``FIGURE latency_spread_cycles``. Then, with keys at
       random, writes and read-back of spare words in both SRAMs of every level, and reads of the
       action tables, every port default and the root, on every instance. It is the power
       workload, and the partition's first run.
     -
     - Passes. 8.000 lookups per cycle, latency 27, spread 0.
   * - ``test=lookup`` (seeds 2 and 3)
     - Random tries with range and exact entries, priority ties with exact winning, leaf and
       child index 0, node and root bases of 255 that wrap to row 0, a root base of 0, junk child
       fields at level 9, and the root disabled and enabled again on every instance while keys
       run. Writes, reads and subtree copies go on during traffic, with back-pressure on
       ``cfg_out``.
     - R1
     - Both seeds pass.
   * - ``test=update``
     - Subtrees copied into free nodes, changed and published by one parent-slot write while
       keys run at 95% load, with freed nodes reused. A level-9 read as a fence, behind a key
       stream that stops right after it: its response must not appear before edge E + 23 of the
       last key E taken before it. Read-back of every target on every instance.
     - None
     - Passes.
   * - ``test=config``
     - Headers with a wrong signature, wrong parity, each of the 26 reserved bits set, and
       target 15. A failed write header whose data beat is a read header, which must then be
       executed. A status write that clears the count. Unused address and data bits on writes,
       which read back as 0. Reads of every target. ``cfg_out_ready`` held low with two reads
       waiting. Reads behind writes to an instance with a busy key stream, followed by reads of
       idle instances, whose responses must keep the order of the reads. 65,540 discarded beats,
       after which the count must read 0xFFFF.
     - R2
     - Passes.
   * - ``test=framing``
     - A write whose data beat is a well-formed header, held across a reset: it must be
       discarded, the sender's all-zero beat counted once, and no table changed. Resets of 4 to
       6 cycles at each of eight offsets into a write, read, write sequence. A reset between the
       two beats of a response and one while a response header waits. A reset with the sender
       idle, whose first beat 20 cycles later must still be discarded without being counted. A
       read header held across a reset, which must not be answered.
     - R2, R9
     - Passes.
   * - ``test=stall``
     - Four writes queued to instance 6 while its key stream is valid every cycle. A status read
       then shows no free credit on instance 6, and a write to another instance still passes. A
       fifth write holds the decoder. Of a write to instance 2 and a status read offered behind
       it, only the write header may be taken, and the status read must not be answered. The
       top's own status packet, identifier 0xFFF, must arrive 1,024 to 1,088 cycles after the
       first write with flag 6 set. A status read after the keys stop shows no flag and four
       credits everywhere. Instances 3 and 5 then stall while a read response is held on
       ``cfg_out``, and exactly one status packet with both flags follows the response.
     - R4, R5, R11
     - Passes. Failed before the decoder fix of the held write.
   * - ``test=reset`` (seeds 8 and 9)
     - A random start state in every register and SRAM (``+verilator+rand+reset+2``), then the
       minimum reset of 4 cycles. Six resets in mid-traffic, of 4 cycles or a random length up to
       9, and two back to back. Keys are offered at the first three edges after each reset: the
       first two must be dropped, the third gives action 0 with kind 0.
     - R1
     - Both seeds pass.
   * - ``test=vectors``
     - Tables and keys from the reference model. Each result is compared with the model file and
       with the testbench's own model.
     -
     - Passes. All 392 results agree with both models.
   * - ``test=withdraw`` (seed 11)
     - Entries of priority 0 in every pairing of the merge, and an entry withdrawn while keys run
       (Priority 0 in the merge, below).
     - E4
     - Passed in release 1.2 (``make_signoff_7``).
   * - ``test=rows`` (seed 13)
     - Every SRAM row of one bit, and nodes, leaves and entries at values of one bit (Priority 0
       in the merge, below).
     - R22
     - Passed in release 1.2 (``make_signoff_7``).
   * - ``test=alternate`` (seed 20)
     - ``cfg_out_ready`` high in every other cycle, in both phases, with no keys after the first
       reset. In each phase a read of the root, a port default write with its read-back, and a
       status read, so that the first offer of a response header is refused in one phase. Five
       beats that fail the header check behind a read whose response is refused, of which only
       one may be taken before the response has left, and all five must then be counted.
     -
     - Passes.
   * - ``test=follow`` (seed 21)
     - ``cfg_out_ready`` high exactly in each cycle after one with ``cfg_out_valid`` high, so
       every first offer is refused. A read of the root, a port default written and read back, a
       status read, and the top's own status packet for a starved instance, whose header must be
       first offered after edge E + 1027, where E is the edge that took the write's last beat.
     -
     - Passes.
   * - ``test=packet`` (seed 22)
     - The top's own packet for instance 0, refused on ``cfg_out`` from 22 cycles before its
       first offer. Five cycles after that offer one cycle without a key lets the write retire
       and clears the flag, and the packet taken 100 cycles later must hold 0x4444444300010000,
       the status at its first offer. Two instances then starve about 30 cycles apart while
       ``cfg_out_ready`` is low, and the second flag must bring a packet of its own. Last, a flag
       rises and clears while the packet waits behind a refused read response, and the packet's
       word must still report it (0x4444444400100000).
     -
     - Passes.

The last three runs stand outside the design files, which already hold the sign-off command's
limit of twelve runs. ``signoff/ermera_cls_bench.toml`` gives them to the coverage and mutants
checks of the sign-off command at both grades, and ``make bench`` does not run them. To run one by
hand, start the binary that ``make bench`` builds with the run's plusargs and
``+period_ns=0.8333``.

Every run starts with a reset of the minimum length from the start state, with keys in the first
three edges after it. Outputs are judged from the fifth edge after ``rst_n`` falls, from which
the specification has every output cleared, even from a random start state. ``test=workload`` has
no reset after this one, with nothing in flight, so the reset edges of rule 1 below are checked
with traffic only in ``test=reset`` and ``test=framing``, of which the partition's configuration
runs ``test=reset``. Every run has a watchdog of 400,000 edges and ends
with ``BENCH PASS`` only if nothing failed. Otherwise it lists each mismatch with the edge, the
values seen and the values expected, and ends with ``BENCH FAIL``.

Every wait inside a test has its own limit as well. A wait that reaches its limit with beats still
queued, responses pending or results missing ends the run with a timeout mismatch and
``BENCH FAIL``. The drain after a table build allows 20,000 edges plus 32 for each request queued
to the busiest instance and for each read, because an instance executes its requests one at a time
and a port default write retires 23 edges after the partition's input register. Lookups therefore
start only once the tables are written. Each random number is drawn in a statement of its own, so
both simulators draw the same stimulus from a seed and give equal edge counts.

Rules the testbench applies
---------------------------

Where the interface specification leaves a choice, the testbench takes the following rules.

#. The reset edges are checked where the specification puts them. Counting the rising edges of
   ``clk`` after ``rst_n`` falls, ``cfg_in_ready`` must be low from edge 4, and
   ``cfg_out_valid`` and every ``resN_valid`` from edge 5, until the release. Results and
   responses may go on, or stop, at edges 3 and 4. A beat taken at edge 1 or 2 may be applied or
   lost, like a write in flight, and ``cfg_out_data`` may still hold at edge 5 a beat offered at
   edge 4. Counting the rising edges after ``rst_n`` rises, ``cfg_in_ready`` must be low at edges
   1 to 3 and high at edge 4, whether a beat is offered or not.
#. The first beat taken after a reset is discarded, so the testbench finishes the beat that it was
   offering, then sends its all-zero beat and the packet after it.
#. The stall counter starts no earlier than the first request to the instance, so the top's own
   status packet may not appear before 1,024 cycles after that request was sent.
#. A status read's word is taken when its response header is taken on ``cfg_out``, as the status
   of the cycle after that take. The testbench expects the discard count of the edge at which the
   read header was taken on ``cfg_in``, which is the same count, because a beat taken behind the
   read is discarded only once the response has left. It sends nothing after a status read until
   its response has arrived. Credits can change between the two edges, so free credits are
   compared only where no request can be in flight in between.
#. One beat may be taken on ``cfg_in`` behind a read header before the data beat of that read's
   response has been taken, because the port takes it a cycle before the decoder sees it and the
   skid register holds it. A second such beat is a failure. A beat that fails the header check
   where a header is due counts as well, because it waits like a good header until the response
   has left, and is discarded and counted only then.
#. A beat that was not taken must be offered again, unchanged, in the next cycle, except at edges 3
   and 4 of a reset (rule 1). The data beat of a response must be offered exactly two cycles after
   its header was taken. A packet that is already waiting when the data beat before it is taken
   may be offered two cycles after that beat or later. The decoder offers it three cycles after.
#. The top's own packet takes the status of the cycle in which its header is first offered, so
   the testbench fixes the word that it expects at the edge that ends that cycle, from the flags
   and credits that the test expects and its own discard count. The flags expected include every
   flag that rose since the last such packet, even one that has cleared again. A flag that is
   still clear in that cycle must bring a packet of its own when it rises.
#. Reads are sent with the address bits that the target does not use set to 0, so the response
   header repeats the request's address either way.

Results
-------

With release 1.1's testbench, all ten runs pass on the RTL with registered configuration ports,
with ``make bench`` (0.12 s to 1.2 s each) and in the sign-off command's bench check at both
levels (build folders ``build/s3_bench/top`` and ``build/s3_bench/pipe``, 34 s each including the
build). The check gives ``bench_lookups_per_cycle`` 8, ``bench_latency_cycles`` 27 and
``bench_latency_spread_cycles`` 0. Every run measured a latency of 27 edges on every result of
every instance. The 392 lookups of the ``vectors`` run agree with the reference model's file as
well as with the testbench's own model. Before the testbench took the new port timing, every run
failed at its first reset with ``cfg_in_ready low at the third edge after reset``, because the
port now opens at the fourth.

The reset check now judges results and responses at edge 5 after ``rst_n`` falls, one edge
earlier than before, and the RTL meets it at both levels. A copy of the RTL whose result port
registers are cleared one edge late fails ``test=reset`` and ``test=framing`` with ``res0 not 0
during reset`` (see the table of changed copies below).

On the first complete RTL every run ended with ``BENCH FAIL`` because of the two findings below,
and nothing else differed from the testbench's model. Both came from the decoder's input
register, which took one more beat on ``cfg_in`` than the specification allowed. The decoder was
then changed so that ``cfg_in_ready`` falls in both cases, and the same runs passed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Finding
     - Case
     - Expected
     - Seen
   * - 1
     - Reads sent back to back behind a write that waits for a credit, as in the root reads of
       ``drain`` after the tries are built (``test=workload``: read of instance 0 taken at edge
       18532, then a read of instance 1).
     - The second read header is not taken before the first response's data beat (edge 18566).
     - The second read header is taken at edge 18555, before the first response header (edge
       18565). It waits in the input register, so responses still leave in order.
   * - 2
     - Four writes queued to instance 6, whose keys run every cycle, then a fifth write to it and
       a status read (``test=stall``).
     - ``cfg_in_ready`` falls once the fifth write is held, and the status read waits until
       instance 6 returns a credit.
     - The status read header is taken at edge 6003, one edge after the fifth write's data beat,
       and is answered at edges 6006 and 6007 while the write is still held. A write header for
       another instance offered in its place is also taken, and its data beat then waits.

The sign-off command's coverage and mutants checks also pass at both levels on the current RTL
(same build folders). Lines and branches are 100% covered at both levels (327 lines and 104
branches at the top, 165 and 59 at the partition). At the top 30 of 30 mutants and 20 of 20
control mutants are caught, and at the partition 29 of 30 and 20 of 20. The survivor inverts the
clock of the clock gate of port 5's default register. The register then loads on the falling edge
inside the cycle in which the marked slot is at the merge, half a cycle before it should, and that
slot holds no key, so no result changes at any rising edge. This rests on reading the RTL, not on a
proof, and no better test was found. It stays listed as a survivor. The gate-level simulation
check has since passed in the partition's whole sign-off run (run ``cls_pipe_signoff_1``).

``make latency-netlist`` runs the ``lookup`` and ``vectors`` tests on the RTL and on the top's
final netlist with every partition as the partition's final netlist, at zero delay from an
unknown start. A monitor bound into the testbench matches each result to its key by tag. Every one
of the eight instances measured 27 cycles in both, about 17,800 results each, in 18 s for the six
runs (on the layouts of runs ``ermera_cls_route_3`` and ``cls_pipe_signoff_2``). That was before
the configuration ports were registered. It has run in every ``make signoff`` since, and gave 27
cycles on every instance in ``make_signoff_7``.

The four-state run (``make bench-fourstate``) passes and shows no unknown value on any output
after the reset. All ten runs also pass in the four-state simulator, from an unknown start, with
the same edge counts as in Verilator. The reference model's self-test gives 40 passed, 0 failed.

To show that the checks can fail, copies of the RTL were each changed in one place and run through
the testbench. Each change made at least one run fail. The first four were made on the RTL before
the configuration ports were registered, and the next four on the RTL with registered ports. The
last eight were made on the current decoder and run through all fifteen runs of the release
testbench, the three further runs included.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Runs failed and first mismatch
   * - Exact wins only with a higher priority
     - Nine runs. ``test=workload``: a range result (kind 1) where the tie gives the exact hit
       (kind 2)
   * - Discard count without saturation
     - ``test=config``: status word with count 0x0004, expected 0xFFFF
   * - Stall counter limit lowered from 1,023 to 1,000
     - ``test=stall``: the top's own status packet offered after edge 6935, expected from 6953
   * - First-beat flag cleared one cycle after reset, whether or not a beat came
     - ``test=framing``: status word with count 1, expected 0
   * - Result port registers cleared one edge late
     - ``test=reset`` and ``test=framing``: ``res0 not 0 during reset`` at edge 5 of a reset
   * - Decoder's control registers cleared one edge late
     - ``test=framing``: ``cfg_out not 0 during reset`` at edge 5, with valid 1
   * - ``cfg_in_ready`` following the decoder's own reset, one edge late
     - ``test=workload`` and ``test=reset``: ``cfg_in_ready low at the fourth edge after reset``,
       and high at edge 4 after ``rst_n`` falls
   * - The decoder's hold after a read header removed
     - ``test=workload``, ``test=lookup``, ``test=update`` and ``test=config``: a beat taken on
       ``cfg_in`` as the second beat behind a read header whose response has not left
   * - A beat not taken withdrawn for one cycle and offered again in the next
     - Eight runs, ``test=lookup`` (both seeds), ``test=config``, ``test=framing``, ``test=stall``
       and the three further runs: ``beat not taken was not offered again unchanged in the next
       cycle``, with valid 0
   * - ``cfg_out_valid`` left high in the cycle after a beat is taken
     - All fifteen: ``cfg_out_valid high in the cycle after beat ... was taken``
   * - ``cfg_out_data`` forced to 0 while ``cfg_out_valid`` is low
     - All fifteen: ``cfg_out_data`` 0 in the cycle after a beat was taken
   * - A beat not taken treated as taken
     - The same eight runs: a refused beat replaced on ``cfg_out_data`` by the beat after it, or
       the beat after a taken one loaded a cycle early
   * - The data beat offered three cycles after its header was taken
     - All fifteen. ``test=alternate`` and ``test=follow``: ``no data beat two cycles after
       response header``. The others first see the data beat on ``cfg_out_data`` a cycle before
       it is offered, as ``cfg_out_data not 0 while valid is low``
   * - The top's own packet given the live status word when its header is taken
     - ``test=packet``: ``status packet word 4444444400000000, expected 4444444300010000``
   * - A flag that rises after the first offer of the top's own packet kept in that packet
     - ``test=packet``: the second packet never comes (``timeout: status packet of the top's own
       not taken``)
   * - The top's own packet given only the flags set at its first offer
     - ``test=packet``: ``status packet word 4444444400000000, expected 4444444400100000``

Priority 0 in the merge (release 1.2)
-------------------------------------

An action entry of priority 0 gives no hit, and the lookup is merged as if that table had missed
(interface specification, Action tables and merge). Release 1.2 added the rule as ECO 1. Its RTL,
reference model and testbench changes were patches that make applied to a copy, so that release
1.1 was rebuilt from its own files. From release 2.0 the changes are in ``rtl/``, ``model/`` and
``tb/``, and the copy, its design files and its make targets are gone. Release 1.2's commit,
``7755476``, still holds them.

.. list-table::
   :header-rows: 1

   * - Files
     - What release 1.2 changed
   * - ``rtl/cls_pipe.sv``
     - The merge of the partition
   * - ``model/cls_model.py``
     - The reference model's merge, 12 more self-test checks, and the vector generator
   * - ``tb/``
     - The testbench's own lookup, its random stimulus, the vector file that it reads, the runs
       ``test=withdraw`` and ``test=rows``, a last part of ``test=stall``, and the partition's port
       check ``tb/cls_pipe_port_check.sv``

What release 1.2's testbench adds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench's own lookup merges as the specification does. A nonzero index whose entry has
priority 0 is no hit, and the deepest range leaf is kept even when its entry is withdrawn, so a
shallower range leaf never shows through it. Release 1.1's vector file could not serve, because
some of its lookups name entries of priority 0, so the vectors run reads
``tests/cases/cls_vectors_eco1.hex``.

The random stimulus of every run meets withdrawn and freed entries:

* A quarter of the entries written take priority 0, where a sixth did before.
* A table build frees one entry in ten by writing it all zero, while leaves may still name it.
* Of the action writes in the update mix, a quarter withdraw an entry (priority 0, with its
  action and unused bits kept), a quarter free it, and the rest write it with a random priority.

Every run prints how many results named an entry of priority 0, and how many of those release
1.1 merges otherwise.

The run ``test=withdraw`` (seed 11) has three parts:

#. Every pairing of the two sides of the merge, where each side names no entry, a withdrawn
   entry, a freed entry, or an entry of priority 1, 0x80 or 0xFF. The 36 cases are spread over
   the eight instances, with the range leaf at each of levels 0 to 8. They include the ties at
   priority 0 (both sides withdrawn or freed) and the ties at 1, 0x80 and 0xFF, which exact must
   win. A side with no entry is a walk that stops before level 9 or a level-9 slot with index 0.
   Each instance also has a deeper range leaf that names a withdrawn or freed entry over a
   shallower live one, with and without an exact hit of priority 1, and a key that leaves the
   path between the two leaves, which must get the shallower range hit. Each result is compared
   with the testbench's own lookup and with a result written out from the specification's table
   in the test itself. Every entry of priority 0 is then read back and must hold what was
   written.
#. On each instance one entry is withdrawn with a single write while keys at 90% load look it
   up: a range entry named by four leaves at levels 1 to 4 on the even instances, and an exact
   entry named by four keys on the odd ones. The entry is read back, and every key offered after
   that response must get the port default. The entry is then written again with another action
   and a priority of 1 to 255, and read back.
#. The results of the keys that name the watched entry are sorted by the state that they show:
   live, withdrawn or written again. Every state must be seen on every instance, and no result
   may show an earlier state than the result before it.

The run ``test=rows`` (seed 13) was added after seeded draws of the sign-off command's mutants
check showed mutants that the other runs leave alive (run ``mutant_draws_1``). The released
testbench places every node at an odd base or at 255 and draws entry indices that are mostly odd,
so no child pointer or leaf is ever a value with bit 0 clear and one other bit set, and it writes
and reads the two SRAMs of a level in an order that hides a write reaching the other one. The run
has four parts:

#. Every SRAM of every level of every instance is written at row 0 and at the eight rows of one
   bit, each with a word of its own, while no node is in use, and every row is read back. An
   address bit held at 0 or 1, or a write that also reaches the level's other SRAM, changes a
   word that is read.
#. In two phases, each instance gets a trie whose nodes below the root sit at bases of one bit:
   key j's node at each level is at base 1 << (2 * ((j + level) % 4) + odd), where odd is 0 or 1
   by phase and instance. Both tables hold live entries at the eight indices of one bit. Each of
   the four keys ends in the exact entry 1 << (2 * j + odd), which outranks every range entry,
   so a walk that stops early gives another result. At each of levels 0 to 8 a sibling of the key
   leaves the path into a slot whose leaf names range entry 1 << ((2 * j + odd + level) % 8).
   Over the two phases, every bit of a child pointer, of a range leaf and of an exact leaf is
   the only bit set at every level of every instance. A sibling that leaves at the last level,
   and keys whose first nibble names no child, must get their port's default, which was written
   before every other item. Each expected result comes from the testbench's own lookup and from
   the specification's table written out in the test.
#. One row of both SRAMs of every level is written with different words, SRAM A first in one row
   and SRAM B first in the next, with the trie in use, and all four words are read back.
#. Every port default and every entry of one bit is read back.

``test=stall`` gains a last part, for a survivor of the same draws in the configuration
decoder. Instance 6 is starved again with four writes, and a fifth write's header is sent alone;
four cycles later its data beat and a status read go out back to back. The status read must not be
answered in the next 200 cycles, while the write waits for a credit, since packets for every
other instance wait too (interface specification, Decoder to partition). It is answered once the
keys are released.

The partition's design files add ``test=withdraw`` and ``test=rows`` to its two runs, and the
top's add them as the eleventh and twelfth runs, which is the sign-off command's limit of twelve.

Partition port check
~~~~~~~~~~~~~~~~~~~~

``tb/cls_pipe_port_check.sv`` holds the partition's outputs to the partition's interface
(interface specification, Partition ports): results and read data are 0 while their valid is low,
and a read response and a credit last one cycle. A miss stops the run with an error. The top's own
ports are checked by the testbench in every run.

The check is not in the design files, because the sign-off command's bench may not reach inside
the design under test, and a bind into ``cls_pipe`` or into the top above it fails its design
check (``bench/inside``). The sign-off command's mutants check therefore does not see it.
``make bench-ports`` writes design files of its own into ``build/bench_checks`` from each grade's
design file, with the check added to the bench's files, and runs the partition's four runs over
``rtl/`` at both grades. It counts the checks bound in the elaborated testbench and fails unless
there are 8, or if any run fails. ``RTL_DIR=FOLDER`` runs it on another copy of the RTL. In release
1.2 the same check ran as ``make bench-eco1-ports`` on the patched copy.

Vectors of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

``tests/cases/cls_vectors_eco1.hex`` was written by release 1.2's patched model with seed 1, and
its first line names that model as it ran. The model in ``model/`` holds the same rules and writes
the same records, and ``make vectors-check`` compares every line after the first. The tables are
drawn as in release 1.1. After the leaves are written, each instance then withdraws four entries
of each table, keeping their actions, and frees one entry of each. The lookups take the key of
every exact entry as well as the random keys. The 448 lookups fall into these cases:

.. list-table::
   :header-rows: 1

   * - Range entry
     - Exact entry
     - Lookups
   * - live
     - live
     - 9
   * - live
     - none
     - 88
   * - live
     - priority 0
     - 2
   * - none
     - live
     - 30
   * - none
     - none
     - 205
   * - none
     - priority 0
     - 17
   * - priority 0
     - live
     - 12
   * - priority 0
     - none
     - 82
   * - priority 0
     - priority 0
     - 3

Results of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

In release 1.2, before ``test=rows`` was added, the patched testbench passed all eleven runs on
the patched copy at 833.3 ps and at 769.2 ps, with the same edge and result counts at both
periods. The workload still gave ``FIGURE lookups_per_cycle`` 8.000, and every run a latency of 27
with spread 0. The times are those at 833.3 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Results
     - Named an entry of priority 0
     - Merged otherwise in release 1.1
     - Time
   * - ``test=workload``
     - 127,174
     - 28,114
     - 18,633
     - 482 ms
   * - ``test=lookup`` (seed 2)
     - 45,376
     - 8,003
     - 6,864
     - 483 ms
   * - ``test=lookup`` (seed 3)
     - 39,707
     - 9,898
     - 7,895
     - 358 ms
   * - ``test=update``
     - 72,885
     - 16,044
     - 12,702
     - 555 ms
   * - ``test=config``
     - 2,224
     - 292
     - 266
     - 825 ms
   * - ``test=framing``
     - 17,845
     - 785
     - 586
     - 169 ms
   * - ``test=stall``
     - 15,291
     - 2,034
     - 1,778
     - 161 ms
   * - ``test=reset`` (seed 8)
     - 8,573
     - 182
     - 137
     - 194 ms
   * - ``test=reset`` (seed 9)
     - 21,764
     - 187
     - 168
     - 249 ms
   * - ``test=vectors``
     - 456
     - 116
     - 102
     - 146 ms
   * - ``test=withdraw``
     - 9,504
     - 3,430
     - 3,410
     - 234 ms

In ``test=withdraw`` each instance gave 55 to 68 results of the live entry, 347 to 391 of the
withdrawn entry and 253 to 306 after it was written again. The first withdrawn result came 2 to 5
edges after the last live one. Release 1.1's testbench still passed its ten runs at both periods
on release 1.1's files. In the four-state simulator the patched testbench passed ``make
bench-fourstate`` on the copy, and ``test=withdraw`` and ``test=vectors`` passed there with the
same edge counts as in Verilator.

The sign-off command's function checks were run on the copy with ``-j 4``:

.. list-table::
   :header-rows: 1

   * - Configuration of release 1.2
     - Checks
     - Result
   * - ``ermera_cls_eco1``
     - lock, design, bench, coverage, mutants
     - All pass. 11 runs. Lines 327 of 327 and branches 104 of 104. Mutants 30 of 30 and
       control mutants 20 of 20 caught.
   * - ``cls_pipe_eco1``
     - lock, design, bench, coverage, mutants
     - All pass. 3 runs. Lines 165 of 165 and branches 59 of 59. Mutants 29 of 30 and control
       mutants 20 of 20 caught.
   * - ``ermera_cls_eco1_1g3``
     - lock, design, bench
     - All pass
   * - ``cls_pipe_eco1_1g3``
     - lock, design, bench
     - All pass

The partition's survivor is the one of release 1.1, the inverted clock of port 5's default
register. No better test was found for it. Coverage and mutants were not run at 769.2 ps in
these runs. Gate-level simulation and equivalence need the ECO's netlists, and passed in all four
ECO configurations of run ``make_signoff_6``, which also ran every check at 769.2 ps.

No mutant of either draw fell on the changed merge. Nine copies of the patched RTL were therefore
each changed in one term of the merge, and run through the patched testbench:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Change
     - Runs failed
   * - Range entry counted as a hit whatever its priority
     - All 11
   * - Exact entry counted as a hit whatever its priority
     - All 11
   * - Bit 31 left out of the range entry's zero test
     - All 11
   * - Bit 31 left out of the exact entry's zero test
     - All 11
   * - Range entry's zero test on the exact priority
     - All 11
   * - Exact entry's zero test on the range priority
     - All 11
   * - Range hit without its zero test where range wins
     - All 11
   * - Exact hit without its zero test where exact wins
     - All 11
   * - Range hit without its zero test where exact wins
     - None

The last change cannot be seen at the ports. It differs only where the range entry has priority
0, and there the exact entry's priority is always at least the range entry's, so exact wins
either way.

On release 1.1's RTL all eleven runs failed. Every first mismatch was a result of kind 1 or 2
where the port default with kind 0 is expected, for example in ``test=withdraw`` at edge 9866 on
instance 1, action 85ff88 with kind 2 where the test's own table gives the default b86d9a with
kind 0. In the same run every instance failed the watch with no result in the withdrawn state.

Release 2.0
-----------

Release 2.0 clocks each SRAM through a clock gate of its own, enabled by the SRAM's enable (plan,
SRAM clock gating). The macro's own enable stays, so a gate held open changes only power, and the
testbench can't see it. The checks below cover the gates, the fold of ECO 1 and the power goals.
``make bench-ports``, ``make bench-gates``, ``make vectors-check`` and ``make power-breakdown``
were each seen failing on bad copies (run ``own_checks_failing``, Release 2.0).

SRAM clock gate check
~~~~~~~~~~~~~~~~~~~~~

``sim/cls_sram_gate_check.sv`` is bound into every ``cls_sram_256x64``, 176 in the testbench.
Once the partition's ``rst_n`` has been low at three edges, it samples the wrapper's enable and
test enable at every rising edge of ``clk``, as the gate's latch holds them. The macro's clock
must then rise exactly once at that edge if either was high, and not at all otherwise, and only
while ``clk`` is high. Neither input may be unknown at an edge. A miss stops the run with an
error. When the run ends, each SRAM prints its gated edges, its enabled cycles and its enable rate.

``make bench-gates`` runs the top's twelve runs with the check at both grades, from design files
that it writes as ``make bench-ports`` does. It fails unless 176 checks are bound and every run
passes with a summary from every SRAM, and it prints each run's gated edges and enabled cycles.

The check holds each gate to its own SRAM's enable. An SRAM enabled for a read that nothing uses
opens its gate with it, so neither the testbench nor this check sees that, and only the enable
rate in the summary shows it.

All twelve runs are taken rather than the partition's four. They take under 4 s each, and
between them they write and read every SRAM row (``test=rows``), start from a random state
(``test=reset``) and include the power workload, whose enable rates the summaries give.

Results of the bound checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the gated RTL both targets pass at both grades, with the same counts at either period.

.. list-table::
   :header-rows: 1
   :widths: 18 22 22 38

   * - Target
     - Bound
     - Runs
     - Result
   * - ``make bench-ports``
     - 8 port checks in 8 partitions
     - 4 at each grade
     - All pass
   * - ``make bench-gates``
     - 176 gate checks on 176 SRAMs
     - 12 at each grade
     - All pass. In the workload the SRAMs take 899,057 gated edges in 7,076,080 SRAM cycles
       (12.7%), from 7.7% at level 9 to 19.7% at level 0, averaged over a level's two SRAMs in
       the eight copies

Each target was seen failing on a copy of ``rtl/`` made outside the repository, and each copy
passes the testbench alone:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Target
     - Copy
     - Seen
   * - ``make bench-ports``
     - The read response register cleared one cycle late, so the read data stays one cycle after
       ``cfg_rsp_valid`` falls
     - All four runs at both grades stop with ``cfg_rsp_data 00000000000001ff while
       cfg_rsp_valid is 0`` at ``u_pipe0``
   * - ``make bench-gates``
     - The wrapper's gate enable tied to 1, while the macro's ``ce_in`` keeps the enable
     - All twelve runs at both grades stop at the first edge checked with ``macro clock rose 1
       times at an edge with enable 0 and test_enable 0``
   * - ``make bench-gates``
     - One SRAM's gate held open, as each of the four such mutants of the partition's seeded
       draws
     - All 24 runs stop at that SRAM

The mutants check of the sign-off command sets aside, without proof, the mutants that change only
power, so none of them survives a draw. Those that hold a gate open are caught by ``make
bench-gates``, and those that enable an SRAM for an unused read by ``make bench-enables`` (SRAM
enable check). Both kinds stand in ``tb/pending`` (runs ``mutants_gated_1`` and
``sram_enables_1``).

SRAM enable check
~~~~~~~~~~~~~~~~~

``make bench-enables`` binds ``sim/cls_sram_enable_check.sv`` into every level and every partition
of the testbench, 176 SRAMs in all, and runs every run of release 2.0 at both grades and every run
of the derivative. The check works out from the level's and the partition's ports when a lookup or
a request needs each SRAM: a level's SRAM when a visiting lookup's nibble selects it or the level's
marked request addresses it, an action table when the walk left a nonzero index for it or a
request addresses it. It never reads the RTL's own enable terms, and a run stops at an enable that
is high when nothing needs the SRAM or low when something does. It catches the nine seeded
mutants that enable an SRAM for an unused read, which the sign-off command sets aside, and a copy
with level 1's SRAM A enabled on every visit, which the gate check passes. It holds only the
enable, not the address, the write pin or the macro's own ``ce_in``.

Vectors
~~~~~~~

The folded model must still write release 1.2's vectors. ``make vectors-check`` runs its
self-test, writes the vectors again and compares every line after the first with
``tests/cases/cls_vectors_eco1.hex`` (Running it). The first line differs, because it names the
patched copy of release 1.2 that wrote the file.

Flat timing of the SRAM gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every session of ``make flat-timing``, in both modes at SS and FF at both grades, finds the gate
in front of each of the 176 SRAMs of the eight copies. It records the slack at the gate's enable,
the worst slack at the SRAM's other inputs, and the SRAM's clock arrival against the mean register
arrival of its copy, one line for each SRAM in ``sram_clocks.tsv`` of the session's folder, and
reports the worst enable path. The session fails if an SRAM clock pin is not driven by an ICG or a
gate's enable is not timed, and the summary fails unless 176 gates are timed with no negative
slack at an enable or an SRAM input.

Power goals
~~~~~~~~~~~

Sign-off's power check judges each of the four configurations against its goal on ``power_mw`` in
the locked limits (plan, SRAM clock gating, Goals). Before routing, ``make place-power`` gives the
placed partition's power at both grades from the placed database with placement parasitics and the
activity of a sign-off run's workload, with the limits' 2 mW added to each SRAM. After sign-off,
``make power-breakdown`` splits each run by group, unit, cell class and SRAM enable rate, as run
``power_measure_1`` did for release 1.2. Every power figure rests on the SRAM's typical-only view,
so the saving is an estimate.

Results
~~~~~~~

``make signoff`` on release 2.0's layouts (run ``make_signoff_8``) met every power goal: the
partition 60.2 mW at 1.2 GHz and 61.3 mW at 1.3 GHz, the block 493.5 and 503.4 mW. Flat timing found
all 176 SRAM gates, with the enables at +221.4 ps of setup at 833.3 ps and +157.3 ps at 769.2 ps,
+97.3 ps of hold at FF, and the SRAM inputs at +95.9 ps of setup at 769.2 ps and +26.2 ps of hold.
The outline check, the SRAM gates' part of flat timing and ``make place-power`` were each seen
failing on a bad input (run ``own_checks_failing``, Layout checks of release 2.0).

Large-table derivative
----------------------

The derivative's top, ``ermera_cls_large``, is verified by a testbench of its own,
``ermera_cls_large_tb``, written from the interface specification's Large-table derivative
section. Its eight partitions, ``cls_pipe_large``, are tested where they stand, as ``u_pipe0`` to
``u_pipe7``. The release testbench can't serve, because its widths are fixed and its methods are
not virtual, so the derivative's testbench is a copy of it adapted to the derivative. It imports
the release testbench's package for the constants, the header beat and the header check, and
keeps the release testbench's watchdog, its ``BENCH PASS`` and ``BENCH FAIL`` lines and the
``FIGURE`` lines that the limits name.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/cls_large_tb_pkg.sv``
     - The testbench's model of the tables with 128-bit level words and the derivative's walk
   * - ``tb/cls_large_bench.sv``
     - Driver, monitor and tests
   * - ``tb/ermera_cls_large_tb.sv``
     - The top, with ``ermera_cls_large`` as ``dut``
   * - ``signoff/ermera_cls_large_bench.toml``
     - The nine further runs, as ``[[extra_bench]]`` entries of both derivative configurations

Running it
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make bench BENCH_DESIGN=designs/ermera_cls_large.json``
     - The twelve runs of the top's design file
   * - ``make bench BENCH_DESIGN=designs/cls_pipe_large.json``
     - The partition's five runs: ``workload``, ``reset`` (seed 8), ``vectors``, ``withdraw``
       and ``rows``
   * - ``signoff run signoff/ermera_cls_large.toml --only lock,design,bench``
     - The sign-off command's bench check of the design file's runs, and likewise with
       ``signoff/cls_pipe_large.toml``

The sign-off command runs the further runs only in its coverage and mutants checks, where they
count at both levels. To run one by hand, start the binary that ``make bench`` builds with the
run's plusargs and ``+period_ns=0.8333``, for example ``+test=credits +seed=14``. ``+trace`` and
``+verbose`` work as in the release testbench.

What changes in the checks
~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench checks every output on every edge as the release testbench does, with the latency of
27 on every result and the prefix rule for lookups against the requests of each instance. These
points are the derivative's own.

* The model holds each trie level as two SRAMs of 256 words of 128 bits. A node is one row, and
  the walk reads row b of SRAM n[3] and lane n[2:0]. Random tables place nodes at rows 1 to 255
  of levels 1 to 9, with rows 1 and 255 drawn more often than the others, and the root at any
  row, 0 and 255 included.
* A trie write is sent as a header and two data beats, low half first. The testbench numbers the
  request when its second data beat is taken, and where data is due it takes every beat as data.
  A parent-slot write carries the seven other slots of its row as the testbench's copy holds
  them.
* The two data beats of a trie response are compared as one 128-bit word. Each beat must be
  offered by the rules of Responses. The first data beat must come exactly two cycles after the
  header is taken, and the second exactly two cycles after the first is taken. One beat may be
  taken on ``cfg_in`` behind a read header before the last data beat of its response has been
  taken, and a second one is a failure.
* Free credits in a status word count request words, so a status read after the instance has
  retired everything must show 4.
* After a reset the sender finishes the beat on offer, sends its all-zero beat, and then sends a
  packet cut by the reset again from its header, with every data beat of it. ``test=beats`` can
  drop the cut packet instead, to see that none of it was applied.
* A level 9 read whose header is taken behind a key in each of the 32 edges before it can take no
  idle slot before that run of keys ends. Its fence then moves with every key of the run, so the
  response may come no earlier than 23 edges after the last key before the first idle cycle,
  rather than after the last key before the header.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 57 10 15

   * - Run
     - What it covers
     - Finding
     - Where
   * - ``test=workload`` to ``test=rows``
     - The runs of the release testbench's design file (Runs above), with the derivative's
       layout and packets. ``test=rows`` places nodes at rows of one bit, which are single-row
       nodes here, and writes and reads every row of one bit of all 20 level SRAMs of each
       instance.
     -
     - Design file
   * - ``test=credits`` (seed 14)
     - On an instance whose keys leave one idle cycle in every 128, eight trie writes in a row
       twice and sixteen once, each followed by a status read that expects four free credits on
       every instance, and a read-back of each word. On each instance in turn, with a key on
       every cycle, two single-word writes and a trie write fill the queue of four words, a
       status read expects no free credit there, and the three items are read back once the keys
       pause. New leaves are then inserted on every instance under one idle cycle in 128, and the
       status read follows again.
     - D1
     - Further
   * - ``test=pause`` (seed 15)
     - Trie writes of a live root word whose eight leaves all change, with pauses of 1 to 2,000
       cycles before the high half and before the low half, while keys that walk that word run
       at 85%. A read of the word and packets for two other instances wait behind each one. A
       pause of more than 1,024 cycles must raise no stall flag. A pause in a write to an
       instance whose queue holds three words, after which the high half waits for a credit.
     - D1
     - Further
   * - ``test=beats`` (seed 16)
     - A reset after the header and after the low half of a trie write, on a spare row and on a
       live root word, with the cut packet dropped: the read-back and the lookups must show the
       old word. A reset while the high half waits in the partition for an idle slot, followed
       by a trie write as the first request. A beat that fails the header check, and a good read
       header, where the high half is due: both become the high half and are not counted, while a
       failing beat where a header is due is counted. A reset after the response header, after
       the low half and while the high half is offered. Failing header beats while a trie
       response waits, which leave the response unchanged and are counted once it has left.
     - D4
     - Further
   * - ``test=fill`` (seed 17)
     - Instance n fills level 2 + n with 255 nodes at rows 1 to 255, so every level from 2 to 9
       is full on one instance. A key walks each of the 4,080 slots and goes on to level 9, where
       half of the nibbles end in an exact hit. Row 0 of the full level holds junk that would
       change the result if it were read. Each result is compared with the model and with a
       result written out in the test.
     -
     - Further
   * - ``test=edges`` (seed 18)
     - Nodes at rows 1 and 255 of every level and the root at row 0, 1 or 255 in three phases,
       with junk in row 0 of levels 1 to 9. A key reaches each slot of each node, and each
       result is also computed from the testbench's image of the nodes, apart from its model of
       the SRAMs.
     -
     - Further
   * - ``test=fence`` (seed 19)
     - Level 9 reads behind keys on every cycle that go on for 0 to 100 cycles after the header,
       on every instance. Subtrees published, fenced on every instance and their old nodes reused
       while keys run.
     -
     - Further
   * - ``test=alternate`` to ``test=packet`` (seeds 20 to 22)
     - The further runs of the release testbench (Runs above). ``test=follow`` also writes and
       reads back a trie word, so that both data beats of a trie response are refused at their
       first offer. ``test=packet`` also refuses the packet of an instance starved by a trie
       write, whose header must be first offered after edge E + 1033 and whose word must be
       0x4444344400080000.
     -
     - Further

Results of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

All eighteen runs pass on the derivative's RTL (run ``bench_large_1``), with a latency of 27 on
every result and a spread of 0, and the workload gives ``FIGURE lookups_per_cycle`` 8.000. Each run
takes 0.3 s to 1.7 s, 13 s in all. The 576 lookups of the vectors run agree with the reference
model's file and with the testbench's own model. Eight of the runs, tried in the four-state
simulator from an unknown start, pass there with the same edge counts.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 46

   * - Configuration
     - Coverage
     - Mutants
     - Survivors
   * - ``ermera_cls_large``
     - Lines 369 of 369, branches 124 of 124
     - 30 of 30 and 19 of 20 (default draw), 30 of 30 and 18 of 20 (seed 2), 28 of 30 and 18 of
       20 (seed 3)
     - Lost resets of pipeline registers, queue entries loaded while free, extra holds of
       ``cfg_in`` and a redundant term of the assembly, none of which changes an output under
       the specification
   * - ``cls_pipe_large``
     - Lines 184 of 184, branches 67 of 67
     - 30 of 30 and 20 of 20 (default draw and seed 2), 30 of 30 and 18 of 20 (seed 3)
     - A queue entry loaded while free, and a marker kept past the action stage that nothing
       reads

A survivor of seed 3 at the top, one queue entry loaded with every request word, led to a part of
``test=credits`` that queues four words behind one another on every instance. The survivor itself
is taken to be the last entry's, where the change is harmless. Four copies of the RTL, each changed
in one place, show what the testbench sees. A partition that earns one credit for each trie write
instead of each word, as in finding D1, stops the channel in ``test=credits``, ``test=workload``
and ``test=fill``. An assembly register whose full flag survives a reset fails ``test=beats``, and
so does a decoder that counts a failing high half as a discarded beat. A high response word one
cycle after the low one passes the testbench, because the decoder takes both words, and only the
partition's port check sees it. You need ``make bench-ports-large`` for that case.

After the read-back took the derivative's column groups (commit ``14b5762``), the six draws ran
again with the same counts at both levels (run ``bench_large_2``). The survivors are the same
mutations, renumbered at the top. A bench outside the repository, written for those lost resets,
also showed that a partition reset of one edge in the cycle in which a request retires returns a
credit with no request behind it. The interface specification (Reset) asks for the partition's
``rst_n`` low at three rising edges or more, which the top's minimum reset gives every partition,
and no committed run resets a partition alone.

Update protocol models of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's protocol was model-checked before its sequencer RTL changed (Update protocol
models, Large-table derivative). The message model with two-word requests and responses, credits
that count words and a reset between the data beats, between the two request words and between
the two response words passes ``make model`` with 2,413,282 states in 52 s, and a starving variant
with one instance passes too. Its variant with release 2.0's counting, one credit for each
retirement, finds finding D1's hang, and the variant with one credit for each request finds the
full queue. The models' cases became the testbench's runs ``test=credits``, ``test=pause`` and
``test=beats``. The models hold queues and credits two words deep, and judge progress only in runs
that never starve.
