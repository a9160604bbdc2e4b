Make signoff 8
==============

``make signoff SIGNOFF_FLAGS=--record`` was run in a fresh clone of commit ``61426a1`` under
``/var/cache``, with an empty build folder and an empty ``HOME`` and the locked files beside the
clone. It built release 2.0's partition and top to GDS, ran the four sign-off configurations and
then every own check. It took 80 minutes and ended with exit status 0.

.. code-block:: text

   SIGNOFF PASS cls_pipe: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS cls_pipe_1g3: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS ermera_cls: 30 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF PASS ermera_cls_1g3: 30 passed; not applicable: frozen, antenna, faults, record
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
   bench: 12 passed, 0 failed at 0.8333 ns
   bench: 12 passed, 0 failed at 0.7692 ns
   bench-ports: PASS, every partition run passes with the port check at every grade
   bench-gates: PASS, every SRAM's clock rose exactly in its enabled cycles in every run at every grade
   vectors-check: PASS, lines 2 to 4681 of tests/cases/cls_vectors_eco1.hex equal the model's
   place power 1g2: 58.975 mW with 22 SRAMs at 2.0 mW added
   place power 1g3: 59.986 mW with 22 SRAMs at 2.0 mW added
   signoff: every own check passed

Every lock check passed, with the three rows of ``tb/pending`` on the lock's list. Each power goal
was met: 60.189 mW against 98.0 at ``cls_pipe``, 61.299 against 103.0 at ``cls_pipe_1g3``,
493.500 against 797.2 at ``ermera_cls`` and 503.370 against 838.3 at ``ermera_cls_1g3``. The
record check wrote its figures to ``runs/signoff.csv``, which is committed from this run.

.. list-table:: Main figures at 769.2 ps, against release 1.2 (``make_signoff_7``)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.0
   * - Partition setup at SS and hold at FF
     - +37.7, +4.6 ps
     - +28.6, +4.8 ps
   * - Top setup at SS and hold at FF
     - +16.6, +8.7 ps
     - +16.3, +8.8 ps
   * - Flat setup at SS and hold at FF
     - +17.2, +4.0 ps
     - +12.0, +9.3 ps
   * - SRAM clock gate enables in flat timing, setup at SS and hold at FF
     - no gates
     - +157.3, +97.3 ps at 176 gates
   * - SRAM inputs in flat timing, setup at SS and hold at FF
     - not read
     - +95.9, +26.2 ps
   * - SRAM clock arrival about the copy's register mean, SS and FF
     - not read
     - -21.5 to +9.6 ps, -11.3 to +13.1 ps
   * - Port register skew, partition and top
     - 8.2, 35.3 ps
     - 6.6, 30.5 ps
   * - Mean insertion at the top's port registers, SS, TT and FF
     - 417.4, 319.9, 267.1 ps
     - 430.1, 329.9, 275.5 ps
   * - Worst budget margins: input max, input min, output max, output min, load
     - +29.0, +12.1, +94.6, +33.0 ps, +2.9 fF
     - +69.0, +9.4, +68.1, +44.3 ps, +2.8 fF
   * - IR drop, partition and top, VDD
     - 0.457%, 0.794%
     - 0.482%, 0.649%
   * - IR sum, VDD and VSS
     - 1.25%, 1.33%
     - 1.13%, 1.01%
   * - Power, partition and block
     - 128.9, 1,043.9 mW
     - 61.3, 503.4 mW
   * - SLVT share, partition and top
     - 7.7%, 20.9%
     - 9.4%, 21.0%
   * - Placed cells, partition and top
     - 9,044, 16,912
     - 9,174, 17,535

At 833.3 ps the partition keeps +92.7 ps of setup and the top +80.4 ps, flat timing +76.1 ps, and
the SRAM gate enables +221.4 ps. The power at 1.2 GHz is 60.2 mW in the partition and 493.5 mW
in the block, against 122.6 and 992.5 mW. The IR sums at 1.2 GHz are 1.05% on VDD and 0.94% on
VSS. Mutants: 29 of 30 and 20 of 20 at the partition (port 5's clock gate, as before), 30 of 30
and 20 of 20 at the top; lines and branches 100% at both levels.

The layouts equal those of the development build that ``views/`` was copied from: partition DEF,
netlist and SPEF ``9d5178ca1302``, ``43835ae673d2``, ``a5491d4e583e``; top ``61029252514b``,
``073de1087ced``, ``53c4dda87e71``. The hand-off views were built and read back, and
``views/manifest.rst`` is this run's. The integration tables and the bus plan were written from this
run. Paths through the SRAMs, power and IR rest on the SRAM's typical-only view, so they are
estimates.
