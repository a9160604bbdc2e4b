cls_pipe_large route 1
======================

The derivative's placed partition of run ``cls_pipe_large_place_1`` was taken through the clock
tree, global and detailed routing, the supply ECO, fill and GDS with 8 threads, at commit
``9c2132f``, and signed off whole (``cls_pipe_large_signoff_1``). You can repeat it with::

   make views-cls_pipe_large signoff-cls_pipe_large

Clock tree
----------

The 22 SRAM clock gates were taken off the clock net and hung beside the nearest leaf buffers of
the register tree, 0.3 to 19.5 um from them, as in ``cls_pipe``.

.. list-table:: Clock stage report, after repair
   :header-rows: 1

   * - Corner
     - Port registers, ps
     - Skew
     - All 2,450 registers, ps
   * - SS
     - 218.8 to 232.8, mean 227.7
     - 14.0
     - 218.8 to 276.1
   * - FF
     - 140.3 to 155.5, mean 147.4
     - 15.2
     - 140.3 to 207.2

Routing
-------

With the global-route adjustments of ``cls_pipe`` (0.15 on M2 to M5, none on M6), global routing
cleared the 36 tracks of overflow that the placement's estimate had shown on M6 along the south
edge, and left +16.1 ps of setup. Detailed routing ended after 64 passes with two violations,
which the supply ECO's route kept:

.. code-block:: text

   violation type: Cut Spacing
     srcs: net:net6853
     bbox = (239.5200, 175.9040) - (239.5440, 175.9360) on Layer V5
   violation type: Metal Spacing
     srcs: net:_1399_ inst:u_pipe.u_exact_table.u_macro
     bbox = (18.1930, 99.3600) - (18.2170, 99.4080) on Layer M4

The first is a jog of a write-data net between two adjacent M6 tracks just under the fourth band,
through a 64 nm M5 piece with a V5 cut at each end. The second is the wire of the range table's
``rd_out[0]``, the lowest pin of its west edge, which lies against the exact table's top edge,
because the floorplan abutted the two tables. Routing both nets again, three times, moved the
first along the same track and left the second where it was.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Final cells, without taps and fill
     - 13,229, SLVT 10.1%
   * - Setup at SS, sign-off
     - +38.1 ps, ``cfg_req_valid`` to a queue word's clock gate
   * - Hold at FF, sign-off
     - +0.4 ps, ``scan_in[3]`` to a result register's scan input
   * - Static IR drop at the workload, TT
     - 0.195% VDD, 0.212% VSS, against the 0.5% share, at 59.37 mW
   * - DRC deck, LVS, equivalence, bench, mutants, coverage
     - passed
   * - Sign-off
     - SIGNOFF FAIL: routing (the two violations above) and record (no row yet)

The floorplan now leaves ten M4 tracks between the tables (run ``cls_pipe_large_route_2``).
