Make signoff 10
===============

``make signoff`` now signs off release 2.0's four configurations and then the large-table
derivative's two. It was run in a fresh clone of commit ``a050e42`` under ``/var/cache``, with an
empty build folder, an empty ``HOME`` and the locked files beside the clone, and took 9,384 s.
A first start stopped when the disk filled and is not recorded.

.. code-block:: text

   SIGNOFF PASS cls_pipe: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS cls_pipe_1g3: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS ermera_cls: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS ermera_cls_1g3: 31 passed; not applicable: frozen, antenna, faults
   signoff: every own check passed
   SIGNOFF PASS cls_pipe_large: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF FAIL ermera_cls_large (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
   signoff-large: every own check passed
   make signoff exit 2 after 9384 s

Release 2.0
-----------

The layouts came out with release 2.0's sha256 (partition DEF ``9d5178ca1302``, netlist
``43835ae673d2``, SPEF ``a5491d4e583e``; top ``61029252514b``, ``073de1087ced``,
``53c4dda87e71``), and the figures equal those of runs ``make_signoff_8`` and ``make_signoff_9``:
setup +92.7, +28.6, +80.4 and +16.3 ps, hold +4.8 and +8.8 ps, and 60.189, 61.299, 493.500 and
503.370 mW. Every own check passed, scan shift, flat timing, budgets, IR sums, netlist latency,
the bound checks, bus plan, hand-off and integration tables among them.

Derivative
----------

The partition's DEF, netlist and SPEF equal those of run ``cls_pipe_large_route_3``, and the top's
DEF that of ``ermera_cls_large_route_3``. ``cls_pipe_large`` gives ``SIGNOFF PASS`` with its
record check passing against the figures that route 3 recorded.

``ermera_cls_large`` passed 29 checks, its levels check among them, and failed the record check
on one figure:

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
           fail power_mw: 488.76, recorded as 13.355 (within 0.267)

Route 3 recorded the top's power from a run whose levels check had failed, so it counted the
top's own cells alone. The figure of this run adds the eight partitions as their own run
counted them, 13.355 + 8 x 59.425 = 488.76 mW. The row was written again by the sign-off command
on this run's build, with ``signoff run signoff/ermera_cls_large.toml --only levels,power
--record``, which gave ``power_mw=488.76`` and changed no other row. A whole run of the top against
the corrected record has not been made, so the top is not signed off.

Every own check of the derivative passed on this build:

.. code-block:: text

   cell count: ok SLVT 9.7% of cls_pipe_large's final cells, at most 25%
   cell count: ok SLVT 23.6% of ermera_cls_large's final cells, at most 25%
   bench-enables-large: PASS, every SRAM of the derivative was enabled exactly in the cycles that needed it in every run
   bench-ports-large: PASS, every partition run of the derivative passes with the port check
   bench-gates-large: PASS, every SRAM's clock of the derivative rose exactly in its enabled cycles in every run
   vectors-check-large: PASS, lines 2 to 3490 of tests/cases/cls_vectors_large.hex equal the model's
   netlist latency: PASS, every instance 27 cycles in RTL and netlist at 0.8333 ns
   SCAN SHIFT PASS: 8 chains
   SCAN SHIFT PASS: 72 chains
   check pin order: PASS, 256 pins in the order, layers and places of the table
   flat: PASS at 1g2 (833.3 ps)
   budgets: PASS at 1g2 (833.3 ps)
   ir_sum: both rails within the limit at 1g2

Power of the derivative at the workload, TT
-------------------------------------------

``make power-breakdown-large`` split both runs as release 2.0's are split (mW):

.. list-table::
   :header-rows: 1

   * - Part
     - ``cls_pipe_large``
     - ``ermera_cls_large``
   * - Macro group
     - 54.781 (SRAM clock pins 7.848, other SRAM pins and leakage 2.932, the limits' 22 x 2 mW 44.000)
     - 475.400 (eight partitions at 59.425)
   * - Clock network
     - 1.785
     - 2.778
   * - Sequential
     - 2.256
     - 4.106
   * - Combinational
     - 0.603
     - 6.471
   * - Total
     - 59.425
     - 488.755

Release 2.0 draws 60.2 and 493.5 mW at 1.2 GHz, its partition's SRAM clock pins 9.05 mW (run
``make_signoff_8``). No goal applies to the derivative's power, and the figures rest on
typical-only SRAM views, so they are estimates.
