ermera_cls_large route 4
========================

The derivative's top with the repaired configuration decoder (commits ``6cc7d60`` and
``4cb9553``), laid out again around the partition of run ``cls_pipe_large_route_3``, whose DEF,
netlist and SPEF this build gave again. Synthesis gives 6,763 cells. You can repeat it with::

   make views-cls_pipe_large final-ermera_cls_large

The first pass, on the decoder of ``6cc7d60``, read +24.8 ps of setup and +9.5 ps of hold in
sign-off (``--only slack,electrical``). On ``4cb9553`` the ECO ended at +65.4 ps of setup at SS
and +9.3 ps of hold at FF in its own extraction, and sign-off read +43.5 ps and +10.0 ps, with 29
partition outputs buffered at the 17 fF bound:

.. code-block:: text

   eco: routed, slow setup 64.8 hold -5.1, fast setup 211.4 hold 1.0
   eco: after round 1, slow setup 65.2 hold 17.4, fast setup 209.9 hold 9.1
   eco: after round 3, slow setup 65.4 hold 17.7, fast setup 210.1 hold 9.3

SLVT share
----------

That layout missed the specification's SLVT share:

.. code-block:: text

   final ermera_cls_large: cells 17767, flip-flops 2972, cell area 2552.3 um2
     SLVT     4665 cells  26.3%      692.1 um2
   cell count: FAIL SLVT 26.3% of ermera_cls_large's final cells, at most 25%

Route 3 had 23.6%. Of the 4,665 SLVT cells, 2,747 were repair buffers of the spine buses
(``rebuffer*``), 301 slew buffers and 142 port buffers, and every SLVT cell outside the clock tree
had at least 65.4 ps of setup slack. The placed layout had 24.1%; the repairs after the tree added
the rest. The stock power recovery (``repair_timing -recover_power 100`` with 25 ps of setup
margin) resized 8,384 cells, reached +5.2 ps with 39 endpoints under its margin, and took
everything back.

The ECO now ends with a step that a design's settings turn on (``ECO_SLVT_SHARE``): it swaps SLVT
cells to their RVT twins, which have the same footprint and pins, the cells with the most setup
slack first, and keeps a swap only if the cell's outputs keep 25 ps over the last round's margin.
Clock tree cells and flip-flops keep their Vt, and no wire changes. The derivative asks for 20%:

.. code-block:: text

   eco: SLVT recovery, 4665 of 17745 cells SLVT, at most 3549 wanted, 3937 candidates with over 45 ps of setup slack
   eco: SLVT recovery, 1116 cells to RVT, 3549 of 17745 cells SLVT (20.0%)
   eco: after the ECO, slow setup 50.2 hold 17.7, fast setup 210.1 hold 9.3

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the step
     - After it
   * - SLVT cells (the SLVT check's count)
     - 4,665 of 17,767, 26.3%
     - 3,549 of 17,767, 20.0%
   * - Setup at SS, ECO's extraction and sign-off
     - +65.4 ps, +43.5 ps
     - +50.2 ps, +33.4 ps
   * - Hold at FF, ECO's extraction and sign-off
     - +9.3 ps, +10.0 ps
     - +9.3 ps, +10.0 ps

The step's count leaves out 22 cells that the SLVT check counts, so its 20.0% is of 17,745 cells.
Release 2.1's top does not turn the step on, and its DEF stayed ``543f7dfbf0b0``. The whole
sign-off of this layout is in run ``make_signoff_11``. Estimates: SRAM model typical only.
