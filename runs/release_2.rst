Release 2
=========

Release 1.1 is cut from commit ``d695dff``, with both levels signed off at both speed grades on
one layout each. In a fresh clone of ``94964e4`` (run ``make_signoff_3``), ``make signoff`` had
built both levels to GDS and given ``SIGNOFF PASS`` in all four configurations, with every own
check passing at both grades, and had built and read back the hand-off views. The clone was then
brought to ``d695dff`` by fast-forward, which adds the recorded figures and the integration
tables' generator and changes no layout input. ``make integration-tables`` passed there, and the
release bars of the sign-off command were run on that checkout, each configuration into its own
folder, with the locked files beside it.

.. code-block:: text

   signoff run signoff/cls_pipe.toml --release -j 4 --out build/release_cls_pipe
   SIGNOFF PASS cls_pipe: 30 passed; not applicable: frozen, antenna, levels, faults

   signoff run signoff/cls_pipe_1g3.toml --release -j 4 --out build/release_cls_pipe_1g3
   SIGNOFF PASS cls_pipe_1g3: 30 passed; not applicable: frozen, antenna, levels, faults

   signoff run signoff/ermera_cls.toml --release -j 10 --out build/release_ermera_cls
   PASS  drc          3 of 3 items passed, 1725 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ermera_cls: 31 passed; not applicable: frozen, antenna, faults

   signoff run signoff/ermera_cls_1g3.toml --release -j 12 --out build/release_ermera_cls_1g3
   PASS  drc          3 of 3 items passed, 1490 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ermera_cls_1g3: 31 passed; not applicable: frozen, antenna, faults

``tb/pending`` is empty. The record check compared each configuration's figures with
``runs/signoff.csv`` as committed in ``d695dff``, and the rebuilt check the hand-off views of its
grade with ``views/``. ``views/manifest.rst`` is the manifest that ``make handoff`` wrote in that
checkout, with its tree clean, with the size and sha256 of each level's GDS, netlist and SPEF and
of each grade's views. The integration tables that ``make integration-tables`` wrote there are
committed in ``1f54cc6``. The two partition runs
went side by side with the top's 1.2 GHz run, and the two top runs one after the other.

Each DRC draw covers 66 of the partition's 330 windows or 628 of the top's 3,136. No extra draws
were run for this release.
