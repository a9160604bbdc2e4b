SRAM enables 1
==============

An SRAM that is enabled for a read that nothing uses opens its clock gate with it, so it costs
power and changes no output. The sign-off command's mutants check sets such mutants aside without
proof, and ``make bench-gates`` can't see them, because it holds each gate to its own SRAM's
enable. Run ``mutants_gated_1`` left nine of them in ``tb/pending`` (row ``sram_enable_mutants``).
``make bench-enables`` now holds every enable to the cycles that need its SRAM.

The check
---------

``sim/cls_sram_enable_check.sv`` is bound into every ``cls_level`` and every ``cls_pipe`` of the
testbench, outside the sign-off bench as the gate check is. It reads the enable at each SRAM
wrapper's ``enable`` pin and works out the need from the walk and the request at the ports of the
level, of level 9 and of the sequencer, never from the RTL's enable terms:

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - SRAM
     - Needed by a lookup
     - Needed by a request
   * - Level k, SRAM A or B
     - The lookup enters the level (``in_valid``) with a nonzero base, or at level 0 with the
       root enabled (``in_visit``), and its nibble selects the SRAM: bit 2 is the SRAM with
       64-bit words, bit 3 with 128-bit words
     - ``in_marker`` and ``request_target`` are high, and ``request_address[8]`` selects the SRAM
   * - Range table
     - The walk leaves level 9 valid with a nonzero range index
     - The marker leaves level 9 with target 10 selected
   * - Exact table
     - The walk leaves level 9 valid with a nonzero exact index
     - The marker leaves level 9 with target 11 selected

The word width is taken from the wrapper's ``read_data``, so the same check serves the released
RTL, which has no width parameter, and the derivative. A width other than 64 or 128 stops the run.
Checks start once the level's reset has been low at three edges. An enable that is high without
need, low with need, or unknown stops the run with an error. When the run ends every SRAM prints
its enabled cycles, lookup reads and requests, 176 lines a run.

``make bench-enables`` runs ``bench-enables-grades``, every run of ``design.json`` and
``designs/ermera_cls_1g3.json``, and ``bench-enables-large``, every run of
``designs/ermera_cls_large.json``. Each fails unless the testbench holds 80 level checks, 8 table
checks and 176 SRAM judges, and every run passes with 176 summaries.

Release 2.0
-----------

The released RTL (``rtl/`` of commit ``7a71881``, copied outside the repository) passes at both
grades. The counts are the same at either period, and in every run the enabled cycles are exactly
the lookup reads plus the requests:

.. code-block:: text

   bench-enables: instances of cls_pipe cls_level cls_level_enable_check cls_table_enable_check cls_sram_enable_judge: 8 80 80 8 176
   bench-enables: enables_1g2 run1: 176 SRAMs, 899057 enabled cycles of 7076080, 890105 lookup reads, 8952 requests
   bench-enables: enables_1g2 run12: 176 SRAMs, 12416 enabled cycles of 11187264, 4928 lookup reads, 7488 requests
   bench-enables: PASS, every SRAM was enabled exactly in the cycles that needed it in every run at every grade

The workload's 899,057 enabled cycles are the gated edges that ``make bench-gates`` counts in the
same run. The parameterized RTL of commit ``b1aca61`` gives the same figures in all 24 runs.

The nine draws
--------------

The draws of run ``mutants_gated_1`` were repeated on an export of commit ``7a71881`` to read
each mutant's exact change from ``mutants/mutants.csv``:

.. code-block:: text

   signoff run signoff/cls_pipe.toml --only design,bench,mutants -j 3 --seed N --out ../draws/pipe_seedN
   signoff run signoff/ermera_cls.toml --only design,bench,mutants -j 3 --seed N --out ../draws/top_seedN

Each of the nine was set aside again with the same number. Each was then made by hand in a copy of
the released ``rtl/``, and ``make bench-enables-grades RTL_DIR=COPY`` was run on it. A change in
``cls_level.sv`` was made at the drawn level alone (a test of ``LEVEL``), and every change is in
all eight partitions, where the top's draws had it in one.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Draw
     - Change in the copy
     - ``make bench-enables-grades``
   * - ``cls_pipe`` seed 3, 90 (c)
     - ``exact_enable`` held at 1
     - All 24 runs stop at ``u_exact_table``, 22 in ``u_pipe0`` and 2 in ``u_pipe1``
   * - ``cls_pipe`` seed 3, 101 (c)
     - ``exact_enable`` on every valid lookup, whatever its leaf
     - All 24 stop at ``u_pipe0``'s ``u_exact_table``
   * - ``cls_pipe`` seed 4, 14
     - ``range_here`` held at 1 in ``range_enable``
     - All 24 stop at ``u_range_table``
   * - ``cls_pipe`` seed 5, 96 (c)
     - Level 3's SRAM B enabled whenever the head request's address bit 8 is set
     - All 24 stop at ``level[3]``'s ``u_sram_b``
   * - ``cls_pipe`` seed 5, 99 (c)
     - Level 1's SRAM A enabled on every visit
     - All 24 stop at ``level[1]``'s ``u_sram_a``
   * - ``cls_pipe`` seed 5, 109 (c)
     - Level 0's SRAM A enabled on every visit
     - All 24 stop at ``level[0]``'s ``u_sram_a``
   * - ``cls_pipe`` seed 6, 98 (c)
     - Level 5's SRAM A enabled on every visit
     - All 24 stop at ``level[5]``'s ``u_sram_a``
   * - ``ermera_cls`` seed 2, 97 (c)
     - Level 4's SRAM A enabled whenever the head request's address bit 8 is clear
     - All 24 stop at ``level[4]``'s ``u_sram_a``
   * - ``ermera_cls`` seed 3, 104 (c)
     - Level 4's SRAM A enabled on every visit (``nibble[2]`` at 0 in its term)
     - All 24 stop at ``level[4]``'s ``u_sram_a``

Every run stops with ``enable high in a cycle that no lookup or request needs``. Two more copies
were made. Level 1's SRAM A enabled on every visit, written as in run ``mutants_gated_1``, stops
all 24 runs at ``level[1]``'s ``u_sram_a``, while ``make bench-gates`` passes all 24 on the same
copy. Level 6's SRAM B left out of its requests stops all 24 with ``enable low in a cycle that a
request needs``.

The derivative
--------------

The derivative's RTL of commit ``b1aca61`` passes every check, with its testbench of the same
commit. Its runs are the twelve of ``designs/ermera_cls_large.json`` and the six further runs of
``signoff/ermera_cls_large_bench.toml``, which both of its configurations include. The partition
port check takes the five runs of ``designs/cls_pipe_large.json`` and the same six. ``make
bench-ports-large`` writes a bind of the locked port check into every ``cls_pipe_large``, and
the check's own bind adds one in every ``u_pipe``, on the same wires. ``make bench-gates-large``
writes a bind of the gate check into every ``cls_sram_256x128``, beside the check's own into
``cls_sram_256x64``.

.. list-table::
   :header-rows: 1
   :widths: 24 30 14 32

   * - Target
     - Bound
     - Runs
     - Result
   * - ``make bench-enables-large``
     - 80 level checks, 8 table checks, 176 SRAMs
     - 18
     - All pass. In the workload 988,899 enabled cycles of 8,852,272, 982,894 of them lookup
       reads and 6,005 requests
   * - ``make bench-ports-large``
     - 16 port checks in 8 partitions
     - 11
     - All pass
   * - ``make bench-gates-large``
     - 176 gate checks on 160 ``cls_sram_256x128`` and 16 ``cls_sram_256x64``
     - 18
     - All pass, with gated edges equal to the enabled cycles of ``make bench-enables-large`` in
       every run

Each was seen failing on copies of that RTL made outside the repository:

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Target
     - Copy
     - Seen
   * - ``make bench-enables-large``
     - Level 1's SRAM A enabled on every visit (``nibble[LaneBits]`` left out of its term)
     - All 18 runs stop at ``level[1]``'s ``u_sram_a``
   * - ``make bench-ports-large``
     - The read response register loaded only while a response is due, so it holds its word
       after ``cfg_rsp_valid`` falls
     - All 11 runs stop at ``u_pipe0.u_pipe``, the workload with ``cfg_rsp_data
       00000000000001ff while cfg_rsp_valid is 0``
   * - ``make bench-ports-large``
     - ``cls_pipe_large`` driving bit 8 of ``cfg_rsp_data`` high outside ``u_pipe``
     - All 11 stop at ``u_pipe0``, which only the bind into ``cls_pipe_large`` sees
   * - ``make bench-gates-large``
     - The 128-bit wrapper's gate enable tied to 1
     - All 18 stop at ``u_pipe0.u_pipe.level[0].u_level.u_sram_a``

A sign-off configuration whose further bench reads a file that the design file's bench lacks
stops the target before any run, naming the file.

The default mutant draws of both configurations were run on an export of commit ``cf09913``
(``--only design,bench,mutants -j 3``). Neither set aside a mutant that enables an SRAM for an
unused read. ``cls_pipe_large`` set aside mutant 2, the test enable inverted at the clock gate of
level 2's SRAM A, and a copy with the test enable inverted in every 128-bit wrapper stops all 18
runs of ``make bench-gates-large`` at ``u_pipe0.u_pipe.level[0].u_level.u_sram_a``. ``ermera_cls_large`` set aside mutant 9, ``ce_in`` of
``u_pipe4``'s range table macro held at 1 while its gate follows the enable. No check holds
``ce_in``, and the macro is not clocked in those cycles, so it reads nothing. The same draw left
control mutant 91 alive, ``u_pipe1``'s read-back ``register_valid`` without its reset, and still
passed the mutants check.

Bad inputs of the checks
------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad input
     - Seen
   * - The check without its ``bind`` statements (``ENABLE_CHECK=FILE``)
     - ``8 80 0 0 0``, then ``FAIL, the testbench must hold 8 80 80 8 176``, at release 2.0 and
       at the derivative
   * - The port check without its ``bind``, at the derivative
     - ``8 8 8``, then ``FAIL, the testbench must hold 8 8 16``
   * - The gate check without its ``bind``, at the derivative
     - ``8 160 16 160``, then ``FAIL, the testbench must hold 8 160 16 176``
   * - The check given half the word width
     - All 24 runs of release 2.0 stop at time 0 with ``no SRAM select rule for 32-bit words``
   * - The check with release 2.0's select rule alone, on the derivative
     - All 18 runs stop at SRAM A of level 0 or 1, with ``enable high in a cycle that no lookup or
       request needs`` or ``enable low in a cycle that a lookup needs``

What is not checked
-------------------

The check judges the enable alone. It does not hold the SRAM's address, write pin or data to the
request, which the testbench covers through the results and read-backs. The ``in_visit`` input
stands for the root register at level 0, so a fault there is left to the testbench. The nine
mutants were rebuilt by hand from their text, not by the mutants check, and no mutant draw runs
``make bench-enables``, since the sign-off bench can't reach inside the design.
