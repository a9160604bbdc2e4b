ermera_cls sign-off 5
=====================

The whole sign-off run of the top (``signoff run signoff/ermera_cls.toml -j 10 --record``) read the
routed top of run ``ermera_cls_route_4``, after the timing ECO's three rounds, with the partition
of run ``cls_pipe_signoff_3``. Every check passed, and its figures replace the top's rows of
``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       10 of 10 items passed
   PASS  lvs          7 of 7 items passed, 504 s
   PASS  ir           2 of 2 items passed, 561 s
   PASS  drc          3 of 3 items passed, 2021 s
           note: the deck ran on 628 of the die's 3136 windows; --seed draws others
   figures: ... setup_slack_ns=0.012624 hold_slack_ns=0.007143 power_mw=989.52 ...
   SIGNOFF PASS ermera_cls: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ermera_cls_signoff_3``
     - ``ermera_cls_signoff_5``
   * - Setup at SS
     - +13.0 ps
     - +12.6 ps
   * - Hold at FF
     - +6.6 ps
     - +7.1 ps
   * - Port register skew at SS
     - 7.9 ps
     - 14.9 ps
   * - IR drop, VDD and VSS
     - 0.567%, 0.619%
     - 0.630%, 0.693%
   * - Cells without taps and fill
     - 14,026
     - 15,275
   * - SLVT share
     - 13.6%
     - 13.2%
   * - Partition input edges against the budget, SS
     - up to 158 ps against 80 ps
     - at most 53 ps against 80 ps

The partitions are timed by their views in this run. Flat timing on the same layouts passes (run
``flat_timing_2``), and so do the port budgets (run ``port_budgets_2``). The DRC deck judged a
sample of windows only.
