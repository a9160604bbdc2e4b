make signoff 2
==============

``make signoff SIGNOFF_FLAGS=--record`` was run in a fresh clone of commit ``18547b6``, with an
empty build folder and a plain environment. It took 52 minutes. Both levels gave ``SIGNOFF
PASS``, and every own check passed up to its last step, the integration tables.

.. code-block:: text

   SIGNOFF PASS cls_pipe: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS ermera_cls: 30 passed; not applicable: frozen, antenna, faults, record
   SCAN SHIFT PASS: 8 chains
   SCAN SHIFT PASS: 72 chains
   cell count: ok SLVT 4.5% of cells, at most 25%
   cell count: ok SLVT 8.9% of cells, at most 25%
   check_top_floorplan: 0 failures
   ir_sum: both rails within the limit
   flat: PASS
   budgets: PASS
   netlist latency: PASS, every instance 27 cycles in RTL and netlist
   bus_plan: wrote doc/bus_plan.rst
   integration: FAIL .../4_1_cts.log: unparsed line clock trunk: slow port registers mean 495.7 ps
   from the clk pin, 868 north-zone port registers; north -7.2 to +9.0 ...

The integration tables' generator did not know the trunk line's register count. It was fixed in
commit ``94892a1``, and in the same checkout, brought to commit ``98768ba``, ``make
integration-tables`` then passed. The record check was not applicable, since the run recorded its
figures, and ``runs/signoff.csv`` was committed from it (``98768ba``).

The rebuilt layouts equal those of the working build: the top's DEF, netlist and SPEF have the
same sha256 (``bee07f6f8c57``, ``28973188e184``, ``9b1995a4926e``), and so have the partition's
(``8bbe9a6575e8``, ``d3226268fefc``, ``6c1e3a438e95``). The rebuilt hand-off views equal the
committed ones (sign-off's rebuilt check).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cls_pipe``
     - ``ermera_cls``
   * - Setup at SS, hold at FF
     - +28.5 ps, +9.0 ps
     - +13.0 ps, +9.1 ps
   * - Port register skew
     - 10.8 ps
     - 31.1 ps
   * - IR drop, VDD and VSS
     - 0.435%, 0.424%
     - 0.606%, 0.659%
   * - Power
     - 122.4 mW
     - 990.7 mW
   * - DRC windows, result
     - 66 of 330, clean
     - 628 of 3,136, clean
   * - Flat timing, both levels
     - func +11.5 ps SS, +9.4 ps FF; shift +248.0 ps, +9.4 ps
     -
