Release 3
=========

Release 1.2 (ECO 1) is cut from commit ``7755476``. In a fresh clone of ``947aaee`` (run
``make_signoff_6``), ``make signoff`` had rebuilt release 1.1 with its released sha256, applied
ECO 1, given ``SIGNOFF PASS`` in all eight configurations with every own check passing, and built
and read back the hand-off views of both releases. The clone was then brought to ``7755476`` by
fast-forward, which adds the recorded figures, documents and a picture, and changes no layout
input. The release bars were run on that checkout, each configuration into a folder of its own,
with the locked files beside it.

.. code-block:: text

   signoff run signoff/cls_pipe_eco1.toml --release -j 2 --out build/release_cls_pipe_eco1
   PASS  frozen       8 of 8 items passed, 50 s
   PASS  drc          3 of 3 items passed, 1164 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cls_pipe_eco1: 31 passed; not applicable: antenna, levels, faults

   signoff run signoff/cls_pipe_eco1_1g3.toml --release -j 2 --out build/release_cls_pipe_eco1_1g3
   PASS  frozen       8 of 8 items passed, 50 s
   PASS  drc          3 of 3 items passed, 1106 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cls_pipe_eco1_1g3: 31 passed; not applicable: antenna, levels, faults

   signoff run signoff/ermera_cls_eco1.toml --release -j 7 --out build/release_ermera_cls_eco1
   PASS  frozen       26 of 26 items passed, 78 s
   PASS  drc          3 of 3 items passed, 2716 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ermera_cls_eco1: 32 passed; not applicable: antenna, faults

   signoff run signoff/ermera_cls_eco1_1g3.toml --release -j 7 --out build/release_ermera_cls_eco1_1g3
   PASS  frozen       26 of 26 items passed, 99 s
   PASS  drc          3 of 3 items passed, 2696 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ermera_cls_eco1_1g3: 32 passed; not applicable: antenna, faults

The two top runs went side by side with 7 cores each, and the partition runs one after the other
beside them. The top runs' levels checks read the ECO partitions' reports of ``make_signoff_6``.

Release 1.1's configurations judge the same layouts and views as in ``release_2``. Their release
bars were run in the same checkout, after it had been brought by fast-forward to ``d5037c6``,
which adds only documents and records to ``7755476`` (the README, the design review, the
verification notes, the hand-off manifest, ``runs.csv`` and the records of ``make_signoff_6`` and
this release), and changes no layout input. The top runs went side by side with 6 cores each, and the partition
runs one after the other beside them, each with 2. The top runs' levels checks read the
partitions' reports of ``make_signoff_6``, which judged the same GDS:

.. code-block:: text

   signoff run signoff/cls_pipe.toml --release -j 2 --out build/release_cls_pipe
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  lvs          7 of 7 items passed, 62 s
   PASS  drc          3 of 3 items passed, 1094 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cls_pipe: 30 passed; not applicable: frozen, antenna, levels, faults

   signoff run signoff/cls_pipe_1g3.toml --release -j 2 --out build/release_cls_pipe_1g3
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  lvs          7 of 7 items passed, 53 s
   PASS  drc          3 of 3 items passed, 1095 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cls_pipe_1g3: 30 passed; not applicable: frozen, antenna, levels, faults

   signoff run signoff/ermera_cls.toml --release -j 6 --out build/release_ermera_cls
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 3 s
   PASS  lvs          7 of 7 items passed, 507 s
   PASS  drc          3 of 3 items passed, 2923 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ermera_cls: 31 passed; not applicable: frozen, antenna, faults

   signoff run signoff/ermera_cls_1g3.toml --release -j 6 --out build/release_ermera_cls_1g3
   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      6 of 6 items passed, 3 s
   PASS  lvs          7 of 7 items passed, 498 s
   PASS  drc          3 of 3 items passed, 2936 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ermera_cls_1g3: 31 passed; not applicable: frozen, antenna, faults

So all eight configurations passed their release bars in one clean checkout and one build. An
earlier pass of release 1.1's ``cls_pipe``, ``cls_pipe_1g3`` and ``ermera_cls`` in the working
build, which a clean checkout of ``f22a10d`` had built (run ``make_signoff_5``) with the same
sha256, had also given ``SIGNOFF PASS``; ``ermera_cls_1g3`` was not run there.

The partition's timing views were checked against the trap of several corners in one session
(a fast view that takes the slow clock-to-output): each corner's view is written in a session of
its own, and the committed 1.3 GHz views give clock-to-output arcs of 266.9 to 665.9 ps at SS,
195.2 to 446.1 ps at TT and 154.9 to 355.5 ps at FF (release 1.2's FF view: 155.1 to 355.5 ps).

The top's frozen start was tried again as release 1.1's ``6_final.odb`` itself: open OpenROAD
26Q2, which the check uses, still refuses it (``incompatible database schema revision 0.139 >
0.129``), so the start stays that database written out as DEF (review finding E7).

``tb/pending`` is empty. ``views/manifest.rst`` lists release 1.1's files as before and release
1.2's below them, written by ``make handoff-manifest-eco1 RELEASE_1_2_COMMIT=7755476`` in the
release checkout from the hand-off views that ``make_signoff_6`` built at ``947aaee``.

A first try of the ECO top runs in the working build, at ``2c3afeb``, failed the levels check
(``no run of its own has judged this GDS``) and, with the partitions' power left out, the record
of ``power_mw``. There the copy of the partition's GDS in the ECO views was older than the
partition's final GDS, which a later run of the ECO stage had written again with the same layout
and a new date inside. The release runs were moved to the ``make_signoff_6`` checkout, where
every copy comes from one build.
