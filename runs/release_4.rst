Release 4
=========

Release 2.0 is cut from commit ``28afcf0``. In a fresh clone of ``61426a1`` (run
``make_signoff_8``), ``make signoff`` had built both levels to GDS, given ``SIGNOFF PASS`` in all
four configurations with every power goal met and every own check passing, and built and read back
the hand-off views. The clone was then brought to ``28afcf0`` by fast-forward, which adds the
recorded figures, the integration tables, the hand-off manifest, records, documents and a picture,
and changes no layout input. The release bars were run on that checkout, each configuration into a
folder of its own, with the locked files beside it. The two top runs went side by side with 6
cores each, and the partition runs one after the other beside them with 2. The top runs' levels
checks read the partition's reports of ``make_signoff_8``.

A first start of these runs stopped when the machine's disk filled with build folders of earlier
runs: the top's coverage build failed to compile with no space left. The folders were removed, and
the four runs were started again from empty output folders. Only the second start is recorded.

.. code-block:: text

   signoff run signoff/cls_pipe.toml --release -j 2 --out build/release_cls_pipe
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  drc          3 of 3 items passed, 1169 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cls_pipe: 30 passed; not applicable: frozen, antenna, levels, faults

   signoff run signoff/cls_pipe_1g3.toml --release -j 2 --out build/release_cls_pipe_1g3
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  drc          3 of 3 items passed, 1144 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cls_pipe_1g3: 30 passed; not applicable: frozen, antenna, levels, faults

   signoff run signoff/ermera_cls.toml --release -j 6 --out build/release_ermera_cls
   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      6 of 6 items passed, 3 s
   PASS  drc          3 of 3 items passed, 2987 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ermera_cls: 31 passed; not applicable: frozen, antenna, faults

   signoff run signoff/ermera_cls_1g3.toml --release -j 6 --out build/release_ermera_cls_1g3
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 3 s
   PASS  drc          3 of 3 items passed, 3008 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ermera_cls_1g3: 31 passed; not applicable: frozen, antenna, faults

The goals checks include the power goals of the locked limits: 60.2 mW against 98.0 and 61.3 mW
against 103.0 at the partition, 493.5 mW against 797.2 and 503.4 mW against 838.3 at the block.
Every figure equals that of ``make_signoff_8``, within the record check's bounds. Paths through the
SRAMs, power and IR rest on the SRAM's typical-only view, so they are estimates.

Releases 1.1 and 1.2 are not released again here. Their layouts are rebuilt from release 1.2's
commit ``7755476`` with their released sha256 (run ``release_rebuild_1``), and their sign-off
configurations now fail the lock check in those checkouts, because the lock holds release 2.0's
limits and release 1.2's testbench.
