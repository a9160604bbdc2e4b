Release 1
=========

Release 1.0 is cut from commit ``98768ba``. In a fresh clone of ``18547b6``, brought to
``98768ba`` by fast-forward (run ``make_signoff_2``), ``make signoff`` had built both levels to
GDS and given ``SIGNOFF PASS`` at both, with every own check passing, and ``make handoff`` then
built and read back the hand-off views of both levels with the working tree clean. The release
bars of the sign-off command were run on that checkout, each level into its own folder.

.. code-block:: text

   signoff run signoff/cls_pipe.toml --release --out build/release_cls_pipe
   SIGNOFF PASS cls_pipe: 30 passed; not applicable: frozen, antenna, levels, faults

   signoff run signoff/ermera_cls.toml --release --out build/release_ermera_cls
   PASS  drc          3 of 3 items passed, 2274 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ermera_cls: 31 passed; not applicable: frozen, antenna, faults

``signoff/pending`` is empty. The record check compared the top's figures with
``runs/signoff.csv`` as committed in ``98768ba``, and the rebuilt check the hand-off views with
``views/``. ``views/manifest.rst`` is the manifest that ``make handoff`` wrote in that checkout,
with the size and sha256 of each level's GDS, netlist and SPEF.

Extra draws of the DRC deck's windows were run on the same layouts in the working build, each in
a folder of its own (``signoff run NAME.toml --only drc --seed N``). Each draw covers 66 of the
partition's 330 windows or 628 of the top's 3,136; overlaps between draws were not counted.

.. list-table::
   :header-rows: 1

   * - Level
     - Draws
     - Windows a draw
     - Result
   * - ``cls_pipe``
     - default (release run), seeds 4 and 5 (seeds 2 and 3 in run ``cls_pipe_signoff_2``)
     - 66 of 330
     - clean in every draw
   * - ``ermera_cls``
     - default (release run), seeds 2 and 3
     - 628 of 3,136
     - clean in every draw
