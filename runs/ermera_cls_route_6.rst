ermera_cls route 6
==================

The top was rebuilt from synthesis on three changes: the configuration channel registered at the
ports (commit ``bba2b41``), the read-response merge fenced in the north zone, and a clock trunk
built by script in place of the tree builder's own tree (commit ``378e73f``). The partition and its
views are those of ``cls_pipe_signoff_2``.

Clock trunk
-----------

The first trunk had a ``BUFx12`` every 75 um on M5 and one branch for the whole north zone. Its
taps lay 79 ps apart, row 3's ``clk`` pins were reached at 422 ps, and the tree builder left the
north zone's gated registers 90 to 110 ps after its free ones, because it does not balance a gated
tree under ``-clk_nets``. With a ``BUFx16f`` at each row on M7 at twice the width and spacing, the
taps lie 46 ps apart.

The first balance added delay ahead of each branch to the latest one, 300 buffers in all, and put
every clock gate's chain at the root. Paths between two gates' registers, and the scan hops between
them, then shared only the root, and the 5% OCV on about 270 ps of separate chain at FF left 548
endpoints short of hold, with 1,581 hold buffers. Balancing in two levels, with the delay that a
head's branches need alike shared ahead of it, took 84 delay buffers and 1,222 hold buffers. LVT,
RVT and SLVT delay buffers were tried: SLVT scales from SS to FF nearest the partition's own tree.

.. code-block:: text

   balance: slow partition port registers 219.8 ps behind the clk pin, the view's latest register 217.1 ps
   balance: north_zone   16 delay buffers, 492.4 ps (+0.1) at SS, 289.7 ps (-24.9) at FF
   balance: row_0         8 delay buffers, 489.9 ps (-2.4) at SS, 301.7 ps (-12.8) at FF
   balance: row_3         0 delay buffers, 492.1 ps (-0.2) at SS, 314.4 ps (-0.1) at FF
   clock trunk: slow taps 94.1 140.6 187.1 221.4, partition clk pins 273.2 273.1 275.7 275.6 274.6 274.5 274.2 274.0 ps
   clock trunk: slow port registers mean 495.2 ps from the clk pin, 868 north-zone port registers; north -6.9 to +9.3 stations -8.2 to +3.9 partitions -2.3 to +0.4
   clock trunk: fast taps 56.8 88.6 120.4 146.0, partition clk pins 167.6 167.5 172.7 172.6 175.6 175.5 179.7 179.6 ps
   clock trunk: fast port registers mean 300.8 ps from the clk pin, 868 north-zone port registers; north -15.6 to +3.8 stations -6.2 to +16.4 partitions -11.6 to +0.6

The insertion is no lower than the tree builder's, because row 3's trunk and the partition's own
tree set it. The spread at FF comes from the delay chains, which still scale a little less than
the partition's tree.

Two views
~~~~~~~~~

The clock stage was run again on the same placement with the placed partition's views
(``build/cls_pipe/views``), whose ``clk`` pin carries the unbuffered clock net of the partition,
1,162 fF against 8.2 fF in the routed view. The trunk and its taps stood at the same places, and
the taps' insertion was the same to 0.1 ps at both corners (94.1, 140.6, 187.1 and 221.4 ps at SS).
Below the taps the stubs then drive 1,162 fF, so the branches and their balance are not
comparable. The views' own check holds the routed view's latest register (217.1 ps at SS) within
10 ps of the port registers' insertion that the balance takes (219.8 ps).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ermera_cls_route_4``
     - ``ermera_cls_route_6``
   * - Setup at SS, flow alone
     - -7.1 ps
     - +18.8 ps
   * - Hold at FF, flow alone
     - -10.9 ps
     - +1.2 ps
   * - Setup and hold after the ECO (its own extraction)
     - +12.6 ps, +7.1 ps
     - +18.8 ps, +9.4 ps
   * - Cells added or resized by the ECO's first round
     - 617
     - 496
   * - Global route overflow, detailed route violations
     - 0, 0
     - 1 gcell edge on M3, 0
   * - Cells without taps, SLVT share
     - 15,275, 13.2%
     - 17,630, 17.0%

The read response now runs from each row straight to the north zone. Row 0's hop fell from 9,322
to 3,265 um, while rows 1 to 3 each carry their own 130 bits up the spine, where before they shared
one bus from y = 342 um. The response wire grew from 46,371 to 69,109 um (hops and the shared
nets, ``doc/bus_plan.rst`` of each run). A merge row by row on the way north would use the least
wire, but synthesis folds the four rows' merge into one gate a bit, so it would need the stations'
merge kept as a module of its own.

The first build named some delay buffers with brackets, and its sign-off run failed on them (run
``ermera_cls_signoff_6``). After the fix the layout was built again from the clock stage, with the
same slack at every step of the flow. Sign-off of that build: setup +13.0 ps at SS, hold +9.1 ps
at FF, port skew 31.1 ps against the 41.7 ps bound, IR 0.606% (VDD) and 0.659% (VSS), 990.7 mW
(run ``make_signoff_2``, which rebuilt the same layout from a clean checkout).
