Testbench of the large-table derivative
=======================================

The derivative's testbench (``tb/cls_large_tb_pkg.sv``, ``tb/cls_large_bench.sv``,
``tb/ermera_cls_large_tb.sv``) was run on the derivative's RTL of commit ``b1aca61``, through the
sign-off command's function checks at both levels, each with ``-j 3`` in a folder of its own. The
default draws ran with the testbench of commit ``68957a2``, the draws of seed 2 with that of
``d656cf2``, which differs only in the order of a few random draws of the further runs, and the
draws of seed 3 with that of ``68957a2`` and, at the top, again with ``d0a7f04``:

.. code-block:: text

   signoff run signoff/ermera_cls_large.toml --only lock,design,bench,mutants,coverage -j 3 --out build/bench/so_top_fn
   signoff run signoff/cls_pipe_large.toml --only lock,design,bench,mutants,coverage -j 3 --out build/bench/so_pipe_fn
   signoff run signoff/ermera_cls_large.toml --only lock,design,bench,mutants -j 3 --seed 2 --out build/bench/so_top_fn2
   signoff run signoff/cls_pipe_large.toml --only lock,design,bench,mutants -j 3 --seed 2 --out build/bench/so_pipe_fn2
   signoff run signoff/ermera_cls_large.toml --only lock,design,bench,mutants -j 3 --seed 3 --out build/bench/so_top_fn3
   signoff run signoff/cls_pipe_large.toml --only lock,design,bench,mutants -j 3 --seed 3 --out build/bench/so_pipe_fn3
   signoff run signoff/ermera_cls_large.toml --only lock,design,bench,mutants -j 3 --seed 3 --out build/bench/so_top_fn3b

``make bench`` with each derivative design file was run as well. Every run passed on the RTL.

Bench and coverage
------------------

The top's twelve runs and the partition's five pass ``make bench`` at 833.3 ps, and the six
further runs pass when the binary is run by hand with their plusargs. The sign-off command's
bench check passes at both levels with ``bench_lookups_per_cycle`` 8, ``bench_latency_cycles``
27 and ``bench_latency_spread_cycles`` 0. Its coverage check, which takes the further runs too,
gives 369 of 369 lines and 124 of 124 branches at the top, and 184 of 184 and 67 of 67 at the
partition. The table gives each run with the testbench of ``d0a7f04``.

.. list-table::
   :header-rows: 1

   * - Run
     - Edges
     - Results
     - Responses
     - Time
   * - ``test=workload``
     - 50,300
     - 139,781
     - 505
     - 1,252 ms
   * - ``test=lookup`` (seed 2)
     - 36,586
     - 30,363
     - 44
     - 796 ms
   * - ``test=lookup`` (seed 3)
     - 35,705
     - 28,683
     - 47
     - 768 ms
   * - ``test=update``
     - 38,184
     - 50,846
     - 201
     - 1,099 ms
   * - ``test=config``
     - 79,173
     - 2,254
     - 110
     - 1,712 ms
   * - ``test=framing``
     - 11,409
     - 18,681
     - 71
     - 268 ms
   * - ``test=stall``
     - 12,035
     - 20,349
     - 102
     - 283 ms
   * - ``test=reset`` (seed 8)
     - 16,137
     - 7,874
     - 41
     - 439 ms
   * - ``test=reset`` (seed 9)
     - 16,119
     - 11,869
     - 54
     - 378 ms
   * - ``test=vectors``
     - 13,755
     - 584
     - 8
     - 423 ms
   * - ``test=withdraw``
     - 17,173
     - 9,695
     - 89
     - 447 ms
   * - ``test=rows``
     - 80,590
     - 840
     - 1,985
     - 1,616 ms
   * - ``test=credits``
     - 23,661
     - 83,167
     - 85
     - 631 ms
   * - ``test=pause``
     - 20,713
     - 58,216
     - 50
     - 637 ms
   * - ``test=beats``
     - 13,359
     - 17,485
     - 57
     - 309 ms
   * - ``test=fill``
     - 35,602
     - 32,656
     - 81
     - 804 ms
   * - ``test=edges``
     - 28,869
     - 12,104
     - 513
     - 627 ms
   * - ``test=fence``
     - 23,518
     - 43,924
     - 101
     - 557 ms

The vectors run reads the 3,485 records of ``tests/cases/cls_vectors_large.hex``, and all 576 of
its lookups agree with the model's file and with the testbench's own model. In ``test=credits``
eight trie writes in a row were taken on ``cfg_in`` in 616 edges, and sixteen in 1,637, with one
idle cycle in every 128 on the instance.

The four-state simulator, from an unknown start, passed ``test=smoke``, ``vectors``,
``credits``, ``pause``, ``beats``, ``fill``, ``edges`` and ``fence`` with the same edge, result and
response counts as Verilator. It was run by hand with the define ``CLS_LEVEL_SRAM`` set, because
``make bench-fourstate`` passes no defines to it.

Mutants
-------

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 12 48

   * - Configuration
     - Draw
     - Mutants
     - Control
     - Survivors
   * - ``ermera_cls_large``
     - default
     - 30 of 30
     - 19 of 20
     - 91 (c): no reset of ``u_pipe1``'s read-back ``register_valid``
   * - ``ermera_cls_large``
     - seed 2
     - 30 of 30
     - 18 of 20
     - 103 (c): ``u_pipe0``'s update queue loads the entry at its tail whether or not a word is
       delivered; 106 (c): no reset of ``u_pipe2``'s level 6 ``address_valid``
   * - ``cls_pipe_large``
     - default
     - 30 of 30
     - 20 of 20
     - none, one control mutant proved equivalent
   * - ``ermera_cls_large``
     - seed 3
     - 28 of 30
     - 18 of 20
     - 2 and 17: extra holds of ``cfg_in`` in the decoder's ``write_held``; 100 (c): the
       low half taken into ``u_pipe7``'s assembly register while a request is in flight;
       101 (c): one entry of ``u_pipe2``'s update queue loaded with every request word
   * - ``cls_pipe_large``
     - seed 2
     - 30 of 30
     - 20 of 20
     - none
   * - ``cls_pipe_large``
     - seed 3
     - 30 of 30
     - 18 of 20
     - 91 (c): as 103 of the top's seed 2; 102 (c): the action stage's marker kept for exact-table
       requests

Mutants 91 and 106 are reason (B) of run ``mutant_draws_1``. Each register is loaded every cycle
from a stage that the reset clears at its first edge, and its only readers are cleared too, so
any reset of two or more edges at the partition hides it. The specification's minimum reset of
four cycles at the top gives the partition more than that, so no run at the top can show them.
Mutant 103 loads a free entry of the queue with the request bus in cycles without a request word.
That entry is loaded again when the next word arrives and is read only once the count covers it,
so only the clock gate's power changes.

Of seed 3, mutants 2 and 17 are reason (D): they hold ``cfg_in`` for a cycle more often, which the
specification allows. In mutant 100 the in-flight request is still the head of the queue until it
retires, and the queue pops only after that, so the head is never a low half while a request is in
flight and the term changes nothing. Mutant 102 is reason (C): only port-default requests act at
the merge. Mutant 101 lets one queue entry take every request word. For the first three entries
that overwrites a word that waits, and the testbench sees it: copies of ``rtl/`` with the change
at entry 2 in every partition fail ``test=credits`` (``res5 ... action 000000 kind 0, expected
action e58b56``). The last entry is in use only when four words wait, and then no word can come
for lack of a credit, so a copy with the change at entry 3 passes. The draw's mutant still
survived the testbench of ``d0a7f04``, whose ``test=credits`` queues four words behind one another
on every instance in turn, so it is taken to be the last entry's. The draw names no entry.

These rest on reading the RTL, not on a proof, and no better test was found for them beyond the
part of ``test=credits`` added for mutant 101.

The set-aside mutants hold an SRAM clock gate or enable open, or invert a gate's test enable,
which the sign-off command sets aside as changes of power alone.

Bad copies
----------

Copies of ``rtl/`` outside the repository were each changed in one place and run through the
testbench:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Seen
   * - The partition frees the low half's queue entry without a credit, so a trie write earns one
       credit, as in finding D1
     - ``test=credits``, ``test=workload`` and ``test=fill`` fail. The channel stops once the
       credits are spent, and the top's own status packet comes with free credits of 0 to 2
       (``status packet of the top's own that no stall called for`` at edge 2277 of
       ``test=credits``)
   * - The assembly register's full flag not cleared by reset
     - ``test=beats`` fails with a response word whose high half is the low half written before
       the reset. Before the trie write was made the first request after that reset,
       ``test=beats``, ``test=reset`` and ``test=framing`` all passed on this copy, because any
       other request clears the flag as it retires
   * - The decoder counts a trie write's high half as a discarded beat whenever it would fail the
       header check
     - ``test=beats`` fails at the status read after the header failures: discard count 4 where
       1 is expected
   * - The high half of a trie read answered one cycle after the low half, so ``cfg_rsp_valid``
       is high in two cycles in a row
     - All runs tried (``workload``, ``beats``, ``rows``) pass, because the decoder takes both
       words. With ``tb/cls_pipe_port_check.sv`` added to the testbench's files, ``test=workload``
       stops with ``cfg_rsp_valid high in two cycles in a row`` at ``u_pipe0``

Not checked
-----------

Only the default draw and seeds 2 and 3 were run at each level. Gate-level simulation, the four-state
simulator's other runs and the bound checks (``make bench-ports-large``,
``make bench-gates-large``, ``make bench-enables``) were not run here. A decoder that sends a trie write's low word before
the second data beat is taken can't be seen at the top's ports, since the partition only
assembles it and a reset clears both, so ``test=pause`` checks the delay that the ports show: the
write is applied whole, after its last beat, and no other packet overtakes it.
