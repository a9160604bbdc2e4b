DRC draws 2
===========

ECO 1 routed 34 nets of the partition again on M2 to M5. The sign-off DRC check judges 66 of the
partition's 330 windows in each draw, so run ``make_signoff_6`` and the release runs judged only
the ECO wire that falls into the default draw's windows. Six more draws were run on the ECO's
layout of run ``make_signoff_6`` (DEF sha256 ``a8f03506f24b``, in the clean checkout of commit
``d5037c6`` that made run ``release_3``), each in a folder of its own, with the commands that
``make eco1-drc-draws`` now holds:

.. code-block:: text

   signoff run signoff/cls_pipe_eco1.toml -j 3 --only drc --seed N --out DRAW
   scripts/drc_window_cover.py build/cls_pipe/final.def build/cls_pipe/eco1/final.def \
       build/signoff_cls_pipe_eco1 DRAW ...

``scripts/drc_window_cover.py`` finds the nets whose wiring differs between release 1.1's
partition DEF and the ECO's, keeps the wire segments that the release does not have, and measures
how much of that new wire lies in each draw's windows. A window is taken as the box of its clip's
active shapes, which can be up to a cell wider than the window itself, so the lengths are upper
estimates. The 16 priority nets only gained a branch, but the router split some of their old
segments where the branch joins, so those segments count as new too: 652.6 um in all.

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Result
     - Seconds
     - New ECO wire in the windows
     - Nets with wire in a window
   * - default (``make_signoff_6``, ``release_3``)
     - 66
     - clean
     -
     - 345.3 um
     - 32 of 34
   * - seed 10
     - 66
     - clean
     - 401
     - 353.0 um
     - 32
   * - seed 11
     - 66
     - clean
     - 396
     - 345.3 um
     - 32
   * - seed 12
     - 66
     - clean
     - 414
     - 362.4 um
     - 32
   * - seed 13
     - 66
     - clean
     - 366
     - 352.9 um
     - 27
   * - seed 14
     - 66
     - clean
     - 386
     - 446.4 um
     - 32
   * - seed 15
     - 66
     - clean
     - 402
     - 385.5 um
     - 34
   * - all seven
     -
     - clean
     -
     - 580.8 um (89%)
     - 34 of 34

Every draw passed, and the markers of the rules that stock blocks break too (16,817 to 18,463 a
draw) are not judged by the deck. The default draw already held all of the exact table's new
nets near cluster ``spare_channel_1_0``, and little of the range table's around
``spare_channel_2_0``: ``eco1_range_pair_2`` and ``eco1_range_pair_3`` first fell into a window
in seed 15. About 72 um of the new wire lies in no window of any draw and was not checked by the deck: 8 to
12 um each of the range priority nets ``_0912_`` to ``_0915_`` and ``_0918_``, of the range hit's
net ``_0992_`` and of ``eco1_range_valid_n``, and under 3 um each of three short nets of the
range cluster. The router reported no violation on it (run ``cls_pipe_eco1_1``).

The draws overlap: seeds 10 and 11 drew nearly the default's windows around the ECO. No draw of
the top was run, since the top's own layout is release 1.1's and its GDS takes the partition's
cells as they are here.
