Make signoff 7
==============

``make signoff SIGNOFF_FLAGS=--record`` was run in a fresh clone of commit ``d955c58``, set up as
for run ``make_signoff_6`` (empty build folder and ``HOME``, the locked files beside the clone).
The commit adds release 1.2's run ``test=rows``, the last part of ``test=stall`` and the
partition's port check (``make bench-eco1-ports``) to the testbench patch, and the rows of
``tb/pending`` (run ``mutant_draws_1``). It took 138 minutes and everything passed.

.. code-block:: text

   SIGNOFF PASS cls_pipe: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS cls_pipe_1g3: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS cls_pipe_eco1: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS cls_pipe_eco1_1g3: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS ermera_cls: 30 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF PASS ermera_cls_1g3: 30 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF PASS ermera_cls_eco1: 31 passed; not applicable: antenna, faults, record
   SIGNOFF PASS ermera_cls_eco1_1g3: 31 passed; not applicable: antenna, faults, record
   paths: PASS every report read
   SCAN SHIFT PASS: 8 chains
   SCAN SHIFT PASS: 72 chains
   check_top_floorplan: 0 failures
   ir_sum: both rails within the limit at 1g2
   ir_sum: both rails within the limit at 1g3
   flat: PASS at 1g2 (833.3 ps)
   flat: PASS at 1g3 (769.2 ps)
   budgets: PASS at 1g2 (833.3 ps)
   budgets: PASS at 1g3 (769.2 ps)
   netlist latency: PASS, every instance 27 cycles in RTL and netlist at 0.8333 ns
   netlist latency: PASS, every instance 27 cycles in RTL and netlist at 0.7692 ns
   bench: 10 passed, 0 failed at 0.8333 ns
   bench: 10 passed, 0 failed at 0.7692 ns
   eco1 timing: eco1 1g3 eco1_range_valid_n setup 88.8 ps at slow, hold 137.0 ps at fast
   eco1-bus-plan: PASS, .../build/eco1_checks/bus_plan.rst equals doc/bus_plan.rst
   eco1-checks: every check of release 1.2 passed
   bench: 12 passed, 0 failed at 0.8333 ns
   bench: 12 passed, 0 failed at 0.7692 ns
   bench-eco1-ports: every partition run passes with the port check
   bench-eco1-negative: the patched testbench fails the RTL of rtl/, as it must
   handoff: the abstract of ECO 1 equals release 1.1's
   handoff: views of release 1.2 at 1g2 1g3 in .../build/handoff/cls_pipe/eco1 and .../build/handoff/ermera_cls/eco1

Every lock check passed, with the three rows of ``tb/pending`` on the lock's list, and the
released configurations still give ``SIGNOFF PASS`` with them. Release 1.1's databases came out
with their released sha256 (partition ``418cbf928782``, ``c0f4383c4e81``, ``57f7d71f2220``; top
``51b253b16a74``, ``7134b0ebe45d``, ``aa816f848c2e``), and the ECO's partition with those of
``make_signoff_6`` (``a8f03506f24b``, ``f423a3a76799``, ``93c92e6a21d2``). Every recorded figure
equals that of ``make_signoff_6``, so ``runs/signoff.csv`` did not change: release 1.2 at 769.2 ps
keeps partition +37.7 ps setup and +4.6 ps hold, top +16.6 and +8.7 ps, flat +17.2 and +4.0 ps,
the worst path through the ECO's gates +88.8 ps setup and +119.5 ps hold, IR sums 1.25% and
1.33%, power 128.9 and 1,043.9 mW. The frozen checks again found no cell added, removed, moved or
resized and 34 nets routed again in the partition.

In the ECO configurations the bench check now holds 4 runs at the partition and 12 at the top,
the sign-off command's limit. Mutants: 29 of 30 and 20 of 20 at the partition (port 5's clock
gate, as before), 30 of 30 and 20 of 20 at the top; lines and branches 100% at both levels.

The integration tables that the run wrote differ from the committed ones only in the commit named
in their first line, and were not committed again.
