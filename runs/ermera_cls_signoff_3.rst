ermera_cls sign-off 3
=====================

The third whole sign-off run of the top (``signoff run signoff/ermera_cls.toml -j 10 --record``)
read the routed top of run ``ermera_cls_route_3``, with the partition of run
``cls_pipe_signoff_2``. Every check passed, and the verdict was ``SIGNOFF PASS ermera_cls: 29
passed``. Its figures are the top's rows of ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 48 s
   PASS  clocks       10 of 10 items passed, 173 s
   PASS  lvs          7 of 7 items passed, 542 s
   PASS  ir           2 of 2 items passed, 596 s
   PASS  drc          3 of 3 items passed, 1917 s
           note: the deck ran on 628 of the die's 3136 windows; --seed draws others
   figures: ... setup_slack_ns=0.013026 hold_slack_ns=0.006594 power_mw=989.75 ...
   SIGNOFF PASS ermera_cls: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The runs in between
-------------------

Run ``ermera_cls_signoff_1`` had failed on IR drop (4.66%) and on 114 markers of M4.S.2. The
markers were fixed in the partition (run ``cls_pipe_signoff_2``). Two top layouts followed, each
judged by the IR check first.

Run ``ermera_cls_route_2`` took the abstract with its supply pins on M6 alone, and kept the north
pins 0.2 um off the M5 straps. The IR check alone (``--only ir``) still read 4.661% at every
partition. The solver draws a block's current at the middle of each supply pin shape, and its
current file showed 7.2 mA in the 1.9 um of M6 between x = 109 um and the nearest M7 via on every
pin. The top's own cells now read at most 16.8 mV, at a clock buffer at the west end of a spine
row, 8.3 um of rail from the nearest M5 pair. The north-edge spot of 22.5 mV was gone.

Run ``ermera_cls_route_3`` took the abstract with each M6 pin cut into pieces around the
partition's M5 straps, where the partition draws its current, and the top's M5 straps at half the
pitch with a pair just inside the spine's rows. Run ``ermera_cls_signoff_2`` on it passed IR but
was stopped during DRC, because the pending rows for the IR drop, which no longer failed, made it
fail. The rows were removed and this run made.

.. list-table::
   :header-rows: 1

   * - Run
     - VDD drop
     - VSS drop
     - Worst place
   * - ``ermera_cls_signoff_1``
     - 4.661%
     - 4.615%
     - Every partition, at the middle of its pins
   * - ``ermera_cls_route_2``, IR alone
     - 4.661%
     - 4.615%
     - As before; top cells at most 16.8 mV
   * - ``ermera_cls_signoff_3``
     - 0.567%
     - 0.619%
     - A clock buffer in the north zone; a row 3 station

With the partition's 0.435% and 0.423%, the two levels add to 1.00% on VDD and 1.04% on VSS
(``make ir-sum``).

Timing and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ermera_cls_signoff_1``
     - ``ermera_cls_signoff_3``
   * - Setup at SS
     - +12.1 ps
     - +13.0 ps
   * - Hold at FF
     - +3.3 ps
     - +6.6 ps
   * - Port register skew at SS
     - 22.4 ps
     - 7.9 ps
   * - Cells without taps and fill
     - 14,255
     - 14,026
   * - SLVT share
     - 12.1%
     - 13.6%

The partitions are timed by their views in this run. The DRC deck judged a sample of windows only.
