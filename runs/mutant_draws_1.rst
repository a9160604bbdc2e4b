Mutant draws 1
==============

The sign-off command's mutants check draws 30 mutants and 20 control mutants from the RTL, and
``--seed`` draws others. Every sign-off and release run uses the default draw, in which the
partition leaves one survivor and the top none. Further draws were run on the RTL of release 1.1
and on release 1.2's patched copy, each in a folder of its own:

.. code-block:: text

   signoff run signoff/NAME.toml --only mutants --seed N --out FOLDER

The released configurations ran from a clean checkout of commit ``d5037c6`` (the locked
testbench). The ECO configurations ran twice: first with the testbench patch of release 1.2 as
cut (commit ``7755476``), then with the patch that adds the run ``test=rows`` and a last part of
``test=stall`` (verification plan, Release 1.2). The RTL, and so every draw, is the same in both.

Survivors
---------

"Before" is the testbench patch of release 1.2 as cut, "after" the patch with ``test=rows`` and
the new part of ``test=stall``. The partition's "after" runs were made once with its port check
in the bench and once without it, with the same survivors apart from 109 (see below); the top's
seed 3 was run again with the new part of ``test=stall``. A control mutant is marked (c). Lines are those of the patched copy; in release
1.1's RTL the same logic is two lines higher in ``cls_pipe.sv``.

.. list-table::
   :header-rows: 1
   :widths: 16 8 44 16 16

   * - Configuration
     - Draw
     - Survivor
     - Before
     - After
   * - ``cls_pipe_eco1``
     - default
     - 1: inverted clock of the clock gate of port 5's default register
     - survives
     - survives (A)
   * - ``cls_pipe_eco1``
     - seed 2
     - 23: bit 7 of level 7's ``out_base`` held at 0 in its visit test (``out_visit``)
     - survives
     - caught
   * - ``cls_pipe_eco1``
     - seed 2
     - 100 (c): at level 6, ``request_address[8]`` held at 0 in SRAM A's enable, so a request to
       SRAM B also enables, and writes, SRAM A
     - survives
     - caught
   * - ``cls_pipe_eco1``
     - seed 3
     - 23: no reset of level 7's ``address_valid``; 25: no reset of ``action_marker``; 102 (c):
       no reset of level 4's ``out_marker``
     - survive
     - survive (B)
   * - ``cls_pipe_eco1``
     - seed 4
     - 5: inverted clock of the clock gate of the update queue's head word
     - survives
     - survives (A)
   * - ``cls_pipe_eco1``
     - seed 5
     - 4: bit 7 of level 0's row address held at 1 at SRAM B
     - survives
     - caught
   * - ``cls_pipe_eco1``
     - seed 5
     - 5: inverted clock of the clock gate of read-back group 2
     - survives
     - survives (A)
   * - ``cls_pipe_eco1``
     - seed 6
     - none
     -
     -
   * - ``cls_pipe_eco1``
     - seed 7
     - 5: inverted clock of the clock gate of the read-back register word
     - survives
     - survives (A)
   * - ``cls_pipe_eco1``
     - seed 7
     - 91 (c): no reset of level 0's ``out_marker``
     - survives
     - survives (B)
   * - ``cls_pipe_eco1``
     - seed 7
     - 95 (c): ``request_select[12]`` held at 1 in the port-default write enable
     - survives
     - survives (C)
   * - ``cls_pipe_eco1``
     - seed 7
     - 109 (c): the read response register's enable loads when the response is not valid, so the
       read data stays one cycle after ``cfg_rsp_valid`` falls
     - survives
     - survives (F)
   * - ``ermera_cls_eco1``
     - seed 2
     - 17: bit 2 of ``u_pipe1``'s level-9 leaf held at 0 in the exact fetch test
     - survives
     - caught
   * - ``ermera_cls_eco1``
     - seed 3
     - 1: ``has_credit[beat_instance]`` held at 0 in the decoder's ``write_held``; 13:
       ``expect_data & !header_status`` held at 1 there
     - survive
     - survive (D)
   * - ``ermera_cls_eco1``
     - seed 3
     - 18: ``header_status`` held at 1 in ``!header_status`` of ``write_held``
     - survives
     - caught (E)
   * - ``ermera_cls_eco1``
     - seed 3
     - 2: bit 2 of the target held at 1 in one of ``u_pipe3``'s target decoders
     - survives
     - survives (C)
   * - ``ermera_cls_eco1``
     - seed 3
     - 103 (c): no reset of ``u_pipe2``'s level 3 ``address_valid``
     - survives
     - survives (B)
   * - ``ermera_cls_eco1``
     - seed 3
     - 105 (c): ``in_visit`` held at 1 in ``u_pipe4``'s level 0 SRAM B enable
     - survives
     - caught

The seeds of the released configurations draw the same mutants from release 1.1's RTL, and the
locked testbench leaves the same survivors as the "before" column: ``cls_pipe`` seed 2 (23),
seed 3 (23, 25, 102), seed 4 (5), seed 5 (4 and 5), seed 6 none, seed 7 (5, 91, 95, 109);
``ermera_cls`` seed 2 (17), seed 3 (1, 2, 13, 18, 103, 105). Seed 2's control survivor 100 of the
ECO draw is not drawn from release 1.1's RTL, whose merge has two lines fewer.

Why the rest survive
--------------------

These rest on reading the RTL and the interface specification, not on a proof.

(A) An inverted clock at a clock gate makes its register load on the falling edge inside the
cycle in which its enable is high, half a cycle early. A register that nothing samples at the
next rising edge behaves the same at every rising edge. Port 5's default is loaded in the slot of
its write, which holds no key. The update queue's head is loaded one edge before any slot can be
claimed for it. The read-back group and register words are read only under their valid bit,
which rises at the edge that loads them in the unchanged design, and only one read is in flight
at a time.

(B) A valid or marker register in the pipeline that loses its reset takes 0 from the stage before
it one edge into the reset, since that stage resets. The specification asks for a reset of at
least four cycles at the top and one rising edge at the partition, and the partition's registered
reset holds its own stages low for longer than one edge, so no output differs once the reset has
acted.

(C) Only requests for the port defaults reach the merge stage with a marker: level requests stop
at their level, table requests at the action stage, and root requests where level 0's address is
formed. So the port-default write enable needs no target test (95). A target decoder whose bit 2
is held at 1 also fires for the target 4 lower; for targets 4 to 7 and 12 that request has
stopped at its own stage (levels 0 to 3, level 8) before it reaches the wrongly selected one. For
target 13 it would rewrite the root on every level 9 write, which ``test=rows`` would see, so the
decoder is not target 13's.

(D) Both hold the configuration input for a cycle more often than needed. The specification lets
``cfg_in_ready`` be low in any cycle, and the sender holds each beat until it is taken, so only
throughput changes.

(F) Only the partition's ports show it: the station above ORs the partitions' read data, and only
one read is in flight. The port check of ``make bench-eco1-ports`` catches it, but the sign-off
command's bench may not reach inside the design under test, so its mutants check can't hold the
port check (verification plan, Release 1.2). It is open in ``tb/pending``.

(E) It stops the decoder holding the beat after a write's data beat for an instance with no
credit. When that data beat comes some cycles after its header, the next beat is then taken, and a
status read there is answered while the write waits, where the specification has every other
packet wait. The released stall test sends the next packet at once behind the header, where the
header's own hold already covers it. The last part of ``test=stall`` sends the data beat four
cycles after the header with a status read right behind it, and fails on the mutant (``the status
read behind a write to a starved instance was answered while the write waited``); the unchanged
RTL passes.

Tests that catch them
---------------------

Copies of the patched RTL were each changed as one survivor, in every instance, and run with
``make bench-eco1-negative ECO1_NEGATIVE_RTL=FOLDER`` (the top's 12 runs) or with ``make bench``
on the partition's design file pointed at the copy (its 4 runs):

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Change
     - Runs failed
   * - Level 6's SRAM A enabled by every request to the level (100)
     - top: lookup (2), update, config, stall, vectors, rows
   * - Bit 7 left out of level 7's visit test (23)
     - top: rows
   * - Bit 7 of level 0's row address held at 1 at SRAM B (4)
     - top: rows
   * - Bit 2 left out of the exact fetch test (17)
     - top: withdraw, rows
   * - Bit 3 left out of level 5's range leaf test
     - top: rows
   * - Read response register loaded when the response is not valid (109)
     - with the port check (``make bench-eco1-ports ECO1_PORTS_RTL=FOLDER``): all 4 at both
       grades (``cfg_rsp_data 00000000000001ff while cfg_rsp_valid is 0`` at ``u_pipe0``);
       without it, none of the partition's 4 runs or the top's 12
   * - The decoder's hold after write data without its status test (18)
     - top: stall
   * - Port-default write enable without its target test (95)
     - none, as (C) gives

In the draws above, the partition's runs before this patch (workload, reset and withdraw) left
100, 23, 4 and 109 alive, and the top's eleven runs 17 and 105.

With the new patch the sign-off command's bench, coverage, mutants and gate-level checks pass on
the copy in both ECO configurations at 833.3 ps (``-D build_dir`` on run ``make_signoff_6``'s
layouts): the partition's 4 runs, lines 165 of 165 and branches 59 of 59, mutants 29 of 30 and
20 of 20 (survivor 1, as before), and the 8 items of the gate-level check; the top's 12 runs,
lines 327 of 327 and branches 104 of 104, 30 of 30 and 20 of 20, and the 24 items of the
gate-level check. ``test=rows`` takes 63,567 edges and checks 840
results and 1,985 responses. The throughput figure of the workload run stays 8.000 lookups per
cycle.
