Make signoff 6
==============

``make signoff SIGNOFF_FLAGS=--record`` was run in a fresh clone of commit ``947aaee``, set up as
for run ``make_signoff_5`` (empty build folder and ``HOME``, the locked files beside the clone).
It rebuilt release 1.1, applied ECO 1 to it and signed off all eight configurations. It took 172
minutes, most of it in the four top runs, and everything passed.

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
   cell count: ok SLVT 7.7% of cls_pipe's final cells, at most 25%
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
   bench: 11 passed, 0 failed at 0.8333 ns
   bench: 11 passed, 0 failed at 0.7692 ns
   bench-eco1-negative: the patched testbench fails the RTL of rtl/, as it must
   handoff: views of both levels at 1g2 1g3 in .../build/handoff
   handoff: the abstract of ECO 1 equals release 1.1's
   handoff: views of release 1.2 at 1g2 1g3 in .../build/handoff/cls_pipe/eco1 and .../build/handoff/ermera_cls/eco1

Every lock check passed. Release 1.1's databases came out with the sha256 that it was released
with: partition DEF, netlist and SPEF ``418cbf928782``, ``c0f4383c4e81`` and ``57f7d71f2220``, top
``51b253b16a74``, ``7134b0ebe45d`` and ``aa816f848c2e``. Its four configurations recorded the
figures of ``make_signoff_5`` again, so their rows in ``runs/signoff.csv`` did not change. The
ECO's partition DEF, netlist and SPEF (``a8f03506f24b``, ``f423a3a76799``, ``93c92e6a21d2``) equal
those of run ``cls_pipe_eco1_1`` in the working build.

The frozen checks found no cell added, removed, moved or resized at either level, 34 nets routed
again in the partition with V5 and M6 unchanged, and every layer of the top unchanged. Equivalence
of the ECO's netlist with the synthesis of the patched RTL, the RTL check and gate-level
simulation passed in both partition configurations, and DRC and LVS were clean at both levels.

.. list-table:: Release 1.2 against release 1.1, sign-off figures of this run
   :header-rows: 1

   * - Figure
     - Release 1.1, 1g2
     - Release 1.2, 1g2
     - Release 1.1, 1g3
     - Release 1.2, 1g3
   * - Partition setup at SS, ps
     - +101.9
     - +101.8
     - +37.8
     - +37.7
   * - Partition hold at FF, ps
     - +4.4
     - +4.6
     - +4.4
     - +4.6
   * - Top setup and hold, ps
     - +80.7, +8.7
     - +80.7, +8.7
     - +16.6, +8.7
     - +16.6, +8.7
   * - Flat setup (func, SS) and hold (FF), ps
     - +81.3, +3.8
     - +81.3, +4.0
     - +17.2, +3.8
     - +17.2, +4.0
   * - IR sum, VDD and VSS
     - 1.17%, 1.24%
     - 1.17%, 1.25%
     - 1.25%, 1.33%
     - 1.25%, 1.33%
   * - Partition and top power, mW
     - 122.6, 992.4
     - 122.6, 992.5
     - 128.9, 1,043.8
     - 128.9, 1,043.9

The partition's worst hold path is the same scan path into a gated queue word as in release 1.1.
Its worst setup path at 769.2 ps does not pass the new gates, whose worst path keeps +88.8 ps.
The bus plan written again from the unchanged top equals the committed one, and the partition
budgets hold at all eight copies with worst margins of +29.0 ps (input max), +12.1 ps (input
min), +94.6 ps (output max), +33.0 ps (output min) and +2.9 fF, within 0.2 ps of release 1.1's.

The integration tables and the bus plan that the run wrote differ from the committed ones only in
the commit named in their first line, and were not committed again. The top's release 1.1 runs
took their partition views from the rebuilt release, and release 1.2's from the ECO's.
