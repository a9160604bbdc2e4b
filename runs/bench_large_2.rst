Mutant draws of the large-table derivative, second pass
========================================================

Commit ``14b5762`` changed which levels' words the derivative's read-back groups OR together,
and mutants are drawn from the RTL, so the six draws of run ``bench_large_1`` were run again at
commit ``15824aa``. The testbench is that of ``d0a7f04``, unchanged since. Each run used
``-j 3``, with at most two side by side:

.. code-block:: text

   signoff run signoff/ermera_cls_large.toml --only lock,design,bench,mutants,coverage -j 3 --out build/mutants/so_top_fn
   signoff run signoff/cls_pipe_large.toml --only lock,design,bench,mutants,coverage -j 3 --out build/mutants/so_pipe_fn
   signoff run signoff/ermera_cls_large.toml --only lock,design,bench,mutants -j 3 --seed 2 --out build/mutants/so_top_fn2
   signoff run signoff/cls_pipe_large.toml --only lock,design,bench,mutants -j 3 --seed 2 --out build/mutants/so_pipe_fn2
   signoff run signoff/ermera_cls_large.toml --only lock,design,bench,mutants -j 3 --seed 3 --out build/mutants/so_top_fn3
   signoff run signoff/cls_pipe_large.toml --only lock,design,bench,mutants -j 3 --seed 3 --out build/mutants/so_pipe_fn3

Every run ends in ``SIGNOFF PARTIAL`` with lock, design, bench and mutants passed, and coverage
passed where it was run. The bench check gives ``bench_lookups_per_cycle`` 8,
``bench_latency_cycles`` 27 and ``bench_latency_spread_cycles`` 0 at both levels. Coverage gives
369 of 369 lines and 124 of 124 branches at the top, and 184 of 184 and 67 of 67 at the
partition, as in ``bench_large_1``.

Results
-------

The bars are 26 of 30 drawn mutants caught and 14 of 20 control mutants. Set aside means that
the sign-off command replaced the mutant by rule, without proof, because it changes only an
SRAM's idle pins, reads that nothing uses or an address bit at every access, or a clock gate's
test pin.

.. list-table::
   :header-rows: 1
   :widths: 16 8 10 10 24 32

   * - Configuration
     - Draw
     - Mutants
     - Control
     - Set aside or proved
     - Survivors (number in ``bench_large_1``)
   * - ``ermera_cls_large``
     - default
     - 30 of 30
     - 19 of 20
     - mutant 9 set aside
     - control 93 (91)
   * - ``ermera_cls_large``
     - seed 2
     - 30 of 30
     - 18 of 20
     - mutants 0 and 5 set aside
     - control 105 (103), control 108 (106)
   * - ``ermera_cls_large``
     - seed 3
     - 28 of 30
     - 18 of 20
     - mutant 9, control 105 and control 108 set aside
     - 2 (2), 17 (17), control 103 (100), control 104 (101)
   * - ``cls_pipe_large``
     - default
     - 30 of 30
     - 20 of 20
     - mutant 2 set aside
     - none
   * - ``cls_pipe_large``
     - seed 2
     - 30 of 30
     - 20 of 20
     - mutant 4 set aside, mutant 17 proved equivalent
     - none
   * - ``cls_pipe_large``
     - seed 3
     - 30 of 30
     - 18 of 20
     - mutant 4 set aside, control 108 proved equivalent
     - control 91 (91), control 102 (102)

Every survivor is a mutation that survived ``bench_large_1`` too, in the same instance. Only the
control numbers at the top moved. The draws of the partition's default and seed 2 keep no
survivor.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Draw and number
     - Mutation
     - Reason
   * - Top default, control 93
     - ``u_pipe1``'s read-back ``register_valid`` loses its reset (``cls_readback.sv:100``)
     - Reason (B) of run ``mutant_draws_1``, see below
   * - Top seed 2, control 108
     - ``u_pipe2``'s level 6 ``address_valid`` loses its reset (``cls_level.sv:118``)
     - Reason (B), see below
   * - Top seed 2, control 105, and partition seed 3, control 91
     - ``cfg_req_valid`` held at 1 in a queue entry's load (``cls_update.sv:59``), in ``u_pipe0``
       at the top
     - The entry at the tail is loaded in cycles without a request word. It is free then, and is
       loaded again when the next word arrives
   * - Top seed 3, 2 and 17
     - Extra terms in the decoder's ``write_held`` (``cls_cfg_decoder.sv:594`` and ``595``)
     - Reason (D). ``cfg_in`` is held for a cycle more often, which the specification allows
   * - Top seed 3, control 103
     - ``!in_flight`` held at 1 in ``u_pipe7``'s ``absorb`` (``cls_update.sv:96``)
     - The request in flight stays at the head until it retires, so the head is never a trie
       write's low half while a request is in flight
   * - Top seed 3, control 104
     - ``tail == 3'(i)`` held at 1 in a queue entry's load in ``u_pipe2`` (``cls_update.sv:59``)
     - Entry 3 takes every request word. It holds a waiting word only when four words wait, and
       then the top has no credit to send another
   * - Partition seed 3, control 102
     - The action stage's marker kept for exact-table requests (``cls_pipe.sv:251``)
     - Reason (C). Only port-default requests act at the merge

The draws name a queue entry only through the mutated netlist. In ``mutants/mutated.v`` of runs
``so_top_fn2``, ``so_top_fn3`` and ``so_pipe_fn3``, the select bits of control 105, 104 and 91
each feed the term ``tail == 3`` that enables the clock gate of ``u_update.queue[3]``. So control
104 is the last entry's, as ``bench_large_1`` could only infer, and control 105 and 91 load entry 3
while exactly three words wait. A copy with the change at entry 2 failed ``test=credits`` in
``bench_large_1``.

The reasons rest on reading the RTL and the interface specification, not on a proof, and no port
of the top shows any of them within the specification. No test was added.

Lost resets and the partition's own reset
-----------------------------------------

Control 93 and 108 are hidden only by the length of the partition's reset. The top's minimum
reset of four cycles passes the synchronizer, the north register and the row station unchanged,
so every partition sees ``rst_n`` low at four edges or more. The partition's own ports can show
both, because the interface specification lets its ``rst_n`` be low at a single edge. The sign-off
command's bench runs only at the top and may not reach inside the design, so no run of it can.

A short partition-level bench, outside the repository, was run in the four-state simulator on
copies of ``rtl/`` with and without each mutation. It pulled ``rst_n`` low for one, two or three
edges in a stream of keys, and at every delay from 0 to 30 cycles after a port-default read.
The table gives what each copy showed at the partition's ports.

.. list-table::
   :header-rows: 1

   * - Copy
     - One edge
     - Two edges
     - Three edges
   * - Control 108 (level 6 ``address_valid``)
     - A result with ``res_valid`` high after the reset, for a key that was at level 6
     - Same as the unchanged RTL
     - Same as the unchanged RTL
   * - Control 93 (``register_valid``)
     - An extra ``cfg_rsp_valid`` and ``cfg_credit`` after the reset
     - An extra ``cfg_credit`` after the reset
     - Same as the unchanged RTL
   * - Unchanged RTL
     - Where a request retires at that edge, a ``cfg_credit`` pulse with no response after the
       reset, then unknown ``cfg_credit`` and ``cfg_rsp_data``
     - Clean
     - Clean

So the reason of ``bench_large_1``, that any partition reset of two or more edges hides these
mutants, holds for 108 but not for 93, which needs three.

The last row is a weakness of the partition itself. ``cls_update`` takes ``rst_n`` directly,
and the rest of the partition takes it one edge later. After a single edge the request that
retires in that cycle (a port-default read, a trie write, a range-table write or a level 9 read,
each tried) still pulses ``cfg_credit`` once the sequencer has cleared its queue, and the queue's
count wraps below zero. Release 2.0's ``cls_pipe``, run in the same bench, behaves the same.
With two or three edges no case tried departed from the specification. The top never gives a
partition a single edge, so no port of either top shows it, but the interface specification
(Reset) asks the partition's ``rst_n`` to be low at one rising edge only.

Not checked
-----------

Only the default draw and seeds 2 and 3 were run at each level, and coverage only with the default
draws. Gate-level simulation, ``make bench``, the testbench in the four-state simulator and the
bound checks (``make bench-ports-large``, ``make bench-gates-large``, ``make bench-enables``) were
not run. The partition-level bench above is not part of the project, and it sent only the request
kinds named, one at a time.
