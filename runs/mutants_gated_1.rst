Mutants of the gated RTL
========================

Release 2.0 clocks every SRAM through its own clock gate, enabled by the SRAM's enable (RTL of
commit ``0c8010e``, with ECO 1 folded in). The sign-off command's mutants check was run on it with
the locked testbench of release 1.2, at both levels with the default draw, at the partition with
seeds 2 to 7 and at the top with seeds 2 and 3, each with ``-j 4`` in a folder of its own:

.. code-block:: text

   signoff run signoff/cls_pipe.toml --only lock,design,bench,mutants,coverage -j 4 --out build/h3_mut_pipe
   signoff run signoff/ermera_cls.toml --only lock,design,bench,mutants,coverage -j 4 --out build/h3_mut_top
   signoff run signoff/cls_pipe.toml --only lock,design,bench,mutants,coverage -j 4 --seed N --out build/h3_mut_pipe_seedN
   signoff run signoff/ermera_cls.toml --only lock,design,bench,mutants,coverage -j 4 --seed N --out build/h3_mut_top_seedN

Every run passed lock, design, bench, coverage and mutants. Coverage is 165 of 165 lines and 59
of 59 branches at the partition, 327 of 327 and 104 of 104 at the top. Each partition draw took 1
to 2 minutes and each top draw 2 to 4.

Results
-------

A control mutant is marked (c). The letters name the reasons of run ``mutant_draws_1``.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 12 52

   * - Configuration
     - Draw
     - Mutants
     - Control
     - Survivors
   * - ``cls_pipe``
     - default
     - 29 of 30
     - 20 of 20
     - 2: inverted clock of the clock gate of port 5's default register (A)
   * - ``cls_pipe``
     - seed 2
     - 30 of 30
     - 20 of 20
     - none
   * - ``cls_pipe``
     - seed 3
     - 28 of 30
     - 19 of 20
     - 23: no reset of level 7's ``address_valid``; 25: no reset of ``action_marker``; 102 (c):
       no reset of level 4's ``out_marker`` (B)
   * - ``cls_pipe``
     - seed 4
     - 30 of 30
     - 20 of 20
     - none
   * - ``cls_pipe``
     - seed 5
     - 30 of 30
     - 20 of 20
     - none
   * - ``cls_pipe``
     - seed 6
     - 30 of 30
     - 20 of 20
     - none
   * - ``cls_pipe``
     - seed 7
     - 30 of 30
     - 17 of 20
     - 91 (c): no reset of level 0's ``out_marker`` (B); 95 (c): ``request_select[12]`` held at 1
       in the port-default write enable (C); 109 (c): ``response_valid`` inverted in the read
       response register's enable, so the read data stays one cycle after ``cfg_rsp_valid``
       falls (F)
   * - ``ermera_cls``
     - default
     - 30 of 30
     - 20 of 20
     - none
   * - ``ermera_cls``
     - seed 2
     - 30 of 30
     - 20 of 20
     - none
   * - ``ermera_cls``
     - seed 3
     - 27 of 30
     - 19 of 20
     - 1 and 13: extra holds of ``cfg_in`` in the decoder's ``write_held`` (D); 2: bit 2 of the
       target held at 1 in one of ``u_pipe3``'s target decoders (C); 103 (c): no reset of
       ``u_pipe2``'s level 3 ``address_valid`` (B)

Every survivor is one that run ``mutant_draws_1`` found on release 1.2's copy, and none of them
touches an SRAM's clock gate or enable. (A) to (D) change no output by reading of the RTL. Mutant
109 is seen only at the partition's ports, and ``make bench-ports`` catches it: a copy of ``rtl/``
with the same change fails all four partition runs at both grades with ``cfg_rsp_data
00000000000001ff while cfg_rsp_valid is 0`` at ``u_pipe0``, while the top's 12 runs pass on it.

Mutants that change only power
------------------------------

No mutant survived because it changes only power. The mutants check sets such mutants aside
without proof, as changes of a RAM's idle pins or of reads that no output uses, and draws others
in their place. Two kinds were drawn.

An SRAM clock gate held open, in one SRAM of the partition. Each was made by hand in every
partition of a copy of ``rtl/`` and run through ``make bench-gates RTL_DIR=FOLDER``:

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Draw
     - Change
     - ``make bench-gates``
   * - seed 4, 4
     - Gate enable held at 1 at level 7's SRAM B
     - All 24 runs stop at ``u_pipe0.level[7].u_level.u_sram_b``
   * - seed 5, 2
     - Gate test enable held at 1 at level 4's SRAM A
     - All 24 runs stop at ``u_pipe0.level[4].u_level.u_sram_a``
   * - seed 6, 3
     - Gate test enable inverted at level 2's SRAM B
     - All 24 runs stop at ``u_pipe0.level[2].u_level.u_sram_b``
   * - seed 7, 5
     - Gate test enable held at 1 at level 1's SRAM A
     - All 24 runs stop at ``u_pipe0.level[1].u_level.u_sram_a``

Each stops at the first edge checked with ``macro clock rose 1 times at an edge with enable 0 and
test_enable 0``. The testbench alone passes all 12 runs at 833.3 ps on each of these copies, and
on a copy with every SRAM's gate held open.

An SRAM enabled for a read that nothing uses. The gate then follows the wider enable, so the
macro is clocked and read in those cycles:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Draw
     - Change
   * - ``cls_pipe`` seed 3, 90 (c) and 101 (c)
     - The exact table enabled in every cycle, or in every cycle with a lookup, whatever its leaf
   * - ``cls_pipe`` seed 4, 14
     - The range table enabled in every cycle
   * - ``cls_pipe`` seed 5, 96 (c)
     - Level 3's SRAM B enabled whenever the head request's address bit 8 is set
   * - ``cls_pipe`` seed 5, 99 (c) and 109 (c); seed 6, 98 (c)
     - SRAM A of level 1, 0 or 5 enabled on every visit of the level
   * - ``ermera_cls`` seed 2, 97 (c)
     - ``u_pipe5``'s level 4 SRAM A enabled whenever the head request's address bit 8 is clear
   * - ``ermera_cls`` seed 3, 104 (c)
     - ``u_pipe6``'s level 4 SRAM A enabled on every visit of the level

No check of the project sees these, because the gate check holds each gate to its SRAM's own
enable. A copy with level 1's SRAM A enabled on every visit passes the testbench and ``make
bench-gates``, and only the summary shows it: ``u_pipe0``'s level 1 SRAM A rises from 17.98% to
37.12% enabled in the workload, and the block's gated edges in that run from 899,057 to 961,758.
Both kinds stand in ``tb/pending``.

The rows of release 1.1
-----------------------

``tb/pending`` held three rows for mutants that the locked testbench of release 1.1 left alive.
The locked testbench is now release 1.2's, and the same draws on the gated RTL give:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Mutant of run ``mutant_draws_1``
     - Draw on the gated RTL
     - Caught by
   * - Bit 7 left out of level 7's visit test (``cls_pipe`` seed 2, 23)
     - seed 2, 23
     - ``test=rows``
   * - Bit 7 of level 0's row address held at 1 at SRAM B (``cls_pipe`` seed 5, 4)
     - seed 5, 5
     - ``test=rows``
   * - Bit 2 left out of ``u_pipe1``'s exact fetch test (``ermera_cls`` seed 2, 17)
     - seed 2, 17
     - ``test=rows``
   * - The decoder's hold after write data without its status test (``ermera_cls`` seed 3, 18)
     - seed 3, 18
     - ``test=stall``
   * - ``in_visit`` held at 1 in ``u_pipe4``'s level 0 SRAM B enable (``ermera_cls`` seed 3, 105)
     - seed 3, 105
     - ``test=rows``
   * - Read data held one cycle after ``cfg_rsp_valid`` falls (``cls_pipe`` seed 7, 109)
     - seed 7, 109
     - ``make bench-ports`` only

The two rows that named the first five were removed, and the row of 109 now names ``make
bench-ports``.

Not checked
-----------

The mutants check runs the bench at the design file's period, 833.3 ps, so no draw ran at
769.2 ps. The reasons (A) to (D) rest on reading the RTL, not on a proof. The SRAMs enabled for
unused reads are seen by no check.
