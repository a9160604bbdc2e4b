Release 5
=========

Release 2.1 is cut from commit ``4ad40d7`` and release 3.0 from commit ``6ba580d``. In a fresh
clone of ``50b541b`` (run ``make_signoff_11``), ``make signoff`` had built every level to GDS and
given ``SIGNOFF PASS`` in all six configurations with every own check passing. ``4ad40d7`` adds
release 2.1's recorded figures, integration tables, bus plan and manifest that the run wrote, and
``6ba580d`` the derivative's recorded figures and bus plan; neither changes a layout input. The
release bars were run in fresh clones of those commits, with the locked files beside them, on the
build of ``make_signoff_11`` (``-D build_dir``), each configuration into a folder of its own. The
top runs took 6 or 8 cores and the partition runs 2, side by side with the end of
``make_signoff_11`` and with each other.

.. code-block:: text

   signoff run signoff/cls_pipe.toml --release -j 2 -D build_dir=BUILD --out .../release_cls_pipe
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  drc          3 of 3 items passed, 1367 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cls_pipe: 30 passed; not applicable: frozen, antenna, levels, faults

   signoff run signoff/cls_pipe_1g3.toml --release -j 2 ...
   PASS  drc          3 of 3 items passed, 1670 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cls_pipe_1g3: 30 passed; not applicable: frozen, antenna, levels, faults

   signoff run signoff/ermera_cls.toml --release -j 6 ...
   PASS  rebuilt      6 of 6 items passed, 3 s
   PASS  drc          3 of 3 items passed, 4056 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ermera_cls: 31 passed; not applicable: frozen, antenna, faults

   signoff run signoff/ermera_cls_1g3.toml --release -j 6 ...
   PASS  rebuilt      6 of 6 items passed, 4 s
   PASS  drc          3 of 3 items passed, 3825 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ermera_cls_1g3: 31 passed; not applicable: frozen, antenna, faults

   signoff run signoff/cls_pipe_large.toml --release -j 2 ...
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  drc          3 of 3 items passed, 2598 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cls_pipe_large: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

   signoff run signoff/ermera_cls_large.toml --release -j 8 ...
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  drc          3 of 3 items passed, 4874 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ermera_cls_large: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The derivative's configurations list no ``[[rebuilt]]`` view, because it has no hand-off views yet,
so its rebuilt check had nothing to judge. The goals include the power goals of the locked limits: 60.2 mW against 98.0 and 61.3 mW against
103.0 at the partition, 493.3 mW against 797.2 and 503.2 mW against 838.3 at the block. Every figure
equals that of ``make_signoff_11``, within the record check's bounds. At a release the sign-off
command counts no extra bench run, so the three runs that ``signoff/ermera_cls_bench.toml`` adds,
and the derivative's nine extra runs, do not count here; coverage held at 100% of lines and
branches on the design files' own runs. Paths through the SRAMs, power and IR rest on the SRAM's
typical-only view, so they are estimates.

Release 2.0 stays named at commit ``28afcf0``, where ``make signoff`` rebuilds it. Main's
configuration decoder now gives release 2.1's top netlist, so main no longer rebuilds release
2.0's top.
