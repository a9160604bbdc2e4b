DRC draws 1
===========

The DRC deck of sign-off runs on a sample of windows, 66 of the partition's 330 and 628 of the
top's 3,136, and ``--seed`` draws another sample. Extra draws were run on the release 1.1
layouts, those of run ``make_signoff_3`` (the partition's DEF ``418cbf928782``, the top's
``51b253b16a74``), each in a folder of its own:

.. code-block:: text

   signoff run signoff/cls_pipe.toml -D build_dir=BUILD -j 4 --only drc --seed N --out DRAW
   signoff run signoff/ermera_cls.toml -D build_dir=BUILD -j 8 --only drc --seed 4 --out DRAW

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Windows run
     - New windows
     - Result
     - Seconds
   * - ``cls_pipe``
     - default (sign-off and release runs)
     - 66
     - 64
     - clean
     -
   * - ``cls_pipe``
     - seed 6
     - 66
     - 33
     - clean
     - 268
   * - ``cls_pipe``
     - seed 7
     - 66
     - 15
     - clean
     - 282
   * - ``cls_pipe``
     - seed 8
     - 66
     - 11
     - clean
     - 276
   * - ``cls_pipe``
     - seed 9
     - 66
     - 12
     - clean
     - 264
   * - ``ermera_cls``
     - default (sign-off and release runs)
     - 628
     - 613
     - clean
     -
   * - ``ermera_cls``
     - seed 4
     - 628
     - 347
     - clean
     - 1,992

Every draw passed, with no marker outside the rules that the deck does not judge. The five
draws of the partition cover about 135 of its 330 windows, and the two of the top about 960 of
its 3,136. A window was told from the others by the centre of its clipped active shapes on a grid
of 22 by 15 windows (partition) and 49 by 64 (top), so two neighbouring windows can count as
one, and the counts are estimates. The draws overlap far more than independent samples would,
so further seeds add fewer windows each (33, 15, 11 and 12 at the partition). A second top draw
(seed 5) was not run, to keep the cores free for run ``make_signoff_4``. The windows that no draw
covered were not checked.
