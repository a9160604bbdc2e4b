Make signoff 9
==============

Release 2.0 is built from main's parameterized RTL since the large-table derivative's first
commits (run ``release_rebuild_2``). To show that it still signs off as released, ``make signoff``
was run in a fresh clone of commit ``fa721e2`` under ``/var/cache``, with an empty build folder,
an empty ``HOME`` and the locked files beside the clone. It built release 2.0's partition and top
to GDS, ran the four sign-off configurations and then every own check, those of the derivative
that ``make signoff`` holds included (``bench-enables``, ``bench-ports-large``,
``bench-gates-large``). It took 78 minutes and ended with exit status 0.

.. code-block:: text

   SIGNOFF PASS cls_pipe: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS cls_pipe_1g3: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS ermera_cls: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS ermera_cls_1g3: 31 passed; not applicable: frozen, antenna, faults
   SCAN SHIFT PASS: 8 chains
   SCAN SHIFT PASS: 72 chains
   budgets: PASS at 1g2 (833.3 ps)
   budgets: PASS at 1g3 (769.2 ps)
   netlist latency: PASS, every instance 27 cycles in RTL and netlist at 0.8333 ns
   bench-ports: PASS, every partition run passes with the port check at every grade
   bench-gates: PASS, every SRAM's clock rose exactly in its enabled cycles in every run at every grade
   bench-enables: PASS, every SRAM was enabled exactly in the cycles that needed it in every run at every grade
   bench-enables-large: PASS, every SRAM of the derivative was enabled exactly in the cycles that needed it in every run
   bench-ports-large: PASS, every partition run of the derivative passes with the port check
   bench-gates-large: PASS, every SRAM's clock of the derivative rose exactly in its enabled cycles in every run
   signoff: every own check passed
   make signoff exit 0 after 4690 s

The layouts came out with release 2.0's sha256 (partition DEF ``9d5178ca1302``, netlist
``43835ae673d2``, SPEF ``a5491d4e583e``; top ``61029252514b``, ``073de1087ced``,
``53c4dda87e71``), and the figures equal those of run ``make_signoff_8``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup, ps
     - Hold, ps
     - Power, mW
   * - ``cls_pipe``
     - +92.7
     - +4.8
     - 60.189
   * - ``cls_pipe_1g3``
     - +28.6
     - +4.8
     - 61.299
   * - ``ermera_cls``
     - +80.4
     - +8.8
     - 493.500
   * - ``ermera_cls_1g3``
     - +16.3
     - +8.8
     - 503.370

The record check of each configuration passed against ``runs/signoff.csv`` without
``--record``. After this run the derivative's flow was joined with release 2.0's scripts (commit
``e63425c``); release 2.0 rebuilt there with the same sha256 at both levels, so this run stands
for that commit's layouts too, though ``make signoff`` itself was not repeated there.
