ermera_cls_large route 1
========================

The derivative's top was synthesized and placed again on the views of the routed partition of run
``cls_pipe_large_route_1``, and taken through the clock trunk and tree, routing, the timing ECO,
fill and GDS, at commit ``d3265d9`` with 8 threads. You can repeat it with::

   make final-ermera_cls_large

Its partition was laid out again after this run (runs ``cls_pipe_large_route_2`` and ``_3``), so
the top was not signed off. Flat timing and the budgets were run on it (run
``flat_timing_large_1``), and the scan shift, latency and bus plan checks on its netlists (run
``large_own_checks_1``).

Clock trunk
-----------

The trunk's first build stopped in the balance step:

.. code-block:: text

   [ERROR FLW-0066] The partition's view gives 267.2 ps of insertion at SS, not about 227.7 ps.

The balance compares the view's latest register with the measured mean at the partition's port
registers, and allows 30 ps, which holds in ``cls_pipe``. In ``cls_pipe_large`` the latest
register is clocked at 276.1 ps, 48 ps after the port registers' mean, so the allowance is now a
setting, 50 ps for the derivative.

.. list-table:: Clock arrival after the tree, port registers, ps
   :header-rows: 1

   * - Corner
     - North zone
     - Rows 0 to 3, station registers (mean)
     - Partition port registers (against the stations)
   * - SS
     - 503.6 to 516.8
     - 498.4, 502.6, 501.8, 499.6
     - -2.7 to -1.8
   * - FF
     - 304.2 to 328.2
     - 315.2, 322.6, 333.6, 341.1
     - +0.8 to +6.5

The stubs to the two partitions of each row are 24.63 and 24.67 um long.

Routing and ECO
---------------

Global routing left one gcell edge one track over, with free tracks beside it, and +77.7 ps of
setup. Detailed routing ended with no violation.

.. code-block:: text

   eco: routed, slow setup 83.1 hold -1.0, fast setup 212.3 hold 2.2
   eco: after round 1, slow setup 82.6 hold 17.6, fast setup 212.4 hold 8.1
   eco: 45 partition outputs buffered
   eco: after the ECO, slow setup 82.6 hold 17.7, fast setup 212.4 hold 8.1

The third round buffered 45 partition outputs whose wire outside the partition exceeds 17 fF. That
bound was set for release 2.0's 20 fF load budget, and the derivative's is 25 fF, so most of these
buffers are not needed. The bound was left as it is.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Final cells, without taps and fill
     - 17,715, of which 352 spares, SLVT 22.4%
   * - Band check
     - no signal or supply metal on M6 in a reserved band
