Flat timing 5
=============

The shift sessions of ``make flat-timing`` now also time ``scan_en`` itself. Sign-off and the
rest of each session hold it at 1 by case analysis, so its own net was timed nowhere. At the end
of each shift session the case value is taken off ``scan_en``, the clock gates' test enable stays
held at 0, and every scan flip-flop's SE pin is read for slack against the scan ports' tester
budget (0 to 3,000 ps of input delay at the 10 ns shift period). The summary fails where an SE pin
is not reached by a timed path, where the slack is negative, or where a session gives no figure.

``make flat-timing port-budgets`` ran with this change on the layouts of run
``make_signoff_4``. Both grades pass, the figures of the earlier sessions did not change,
and the port budgets' tables equal those of ``make_signoff_4`` but for their headers.

.. code-block:: text

   shift slow: scan_en freed, setup slack 4031.6 ps at u_pipe6/level[2].u_level.address_walk[21]$_DFF_P_/SE, 19535 of 19535 scan enable pins timed
   shift fast: scan_en freed, hold slack 75.6 ps at g_row[0].u_station.credit[0]$_SDFF_PP0_/SE, 19535 of 19535 scan enable pins timed

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ps)
     - Launch, capture, skew (ps)
     - Cells and wires (ps)
   * - Setup at SS, to ``u_pipe6/level[2].u_level.address_walk[21]/SE``
     - +4,031.6
     - 446.3, 368.2, -78.1, with 3,000 of input delay
     - cells 2,534.1 (hold buffers 111.6), wires 270.4
   * - Hold at FF, to ``g_row[0].u_station.credit[0]/SE``
     - +75.6
     - 249.6, 283.5, +33.9
     - cells 105.3 (hold buffers 51.7), wires 16.0

The figures are the same at both grades, since the shift period is 10 ns at both. The 19,535 pins
are the 2,783 scan flip-flops of the top and 2,094 of each copy. The setup path runs through
about 30 buffers in a chain, which repair built on the high-fanout ``scan_en`` net when its setup
was false in the layout flow, so the farthest SE pin sees ``scan_en`` 2.8 ns after the port at SS.
That is within the shift period, and it would not be for a capture at the functional clock, which
the design does not use. The summary's failures were seen on a copy of the 1g3 sessions with the
scan_en figure taken out of the FF session and the timed pin count lowered in the SS session
(``runs/own_checks_failing.rst``).
