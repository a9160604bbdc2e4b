ermera_cls route 7
==================

The top was built again against the 1.3 GHz constraints on the views of run ``cls_pipe_route_2``.
Run ``measure_1g3_1`` had traced its misses at 769.2 ps to the derates on 450 to 550 ps of clock
insertion that the north zone and the row stations do not share, to hold buffers that the inputs
did not need, and to weak repeaters on row 3's station hops that the flow had not sized up at
833.3 ps.

Clock trunk
-----------

The trunk's buffers, the stubs and the branch heads are now SLVT, as are the buffers that the tree
builder adds under the heads. The taps of rows 0 to 3 moved from 94.1, 140.6, 187.1 and 221.4 ps to
80.2, 120.1, 159.9 and 190.5 ps at SS. With the partition's own insertion down from 219.8 to
174.7 ps, the port registers' mean came down from 495.7 to 417.6 ps at SS and from 301.1 to
266.0 ps at FF, so every path between the north zone, the stations and the partitions loses less
to the 5% derates. The balance now reads the partition's insertion from the partition's clock stage
rather than from figures typed into the settings. Its check against the partition's view allows
30 ps, since the SLVT tree leaves the port registers 14.1 ps before the partition's latest register
at SS.

.. code-block:: text

   clock trunk: slow taps 80.2 120.1 159.9 190.5, partition clk pins 239.8 239.6 244.2 244.0 239.8 239.6 238.3 238.1 ps
   clock trunk: slow port registers mean 417.6 ps from the clk pin, 868 north-zone port registers; north -3.7 to +12.4 stations -9.2 to +5.9 partitions -4.7 to +1.3
   clock trunk: fast port registers mean 266.0 ps from the clk pin, 868 north-zone port registers; north -17.3 to +1.5 stations -8.5 to +18.9 partitions -8.4 to +6.6

Repair at 769.2 ps
------------------

At the new period the flow's repair sized the station hops' repeaters up. Fewer hold buffers went
in, because less of the clock is unshared. The routed database before the timing ECO read
+54.4 ps of setup at SS and -14.0 ps of hold at FF on extracted wires, and +35.4 and +7.3 ps after
it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``ermera_cls_route_6``)
     - SLVT trunk, release partition tree
     - This run
   * - Setup at SS, 769.2 ps
     - -51.1 ps (``measure_1g3_1``)
     - +16.1 ps
     - +16.6 ps
   * - Setup at SS, 833.3 ps
     - +13.0 ps
     -
     - +80.7 ps
   * - Hold at FF
     - +9.1 ps
     - +9.1 ps
     - +8.7 ps
   * - Port registers' mean insertion, SS and FF
     - 495.7 and 301.1 ps
     - 431.1 and 273.8 ps
     - 417.6 and 266.0 ps
   * - Spread about the mean at FF
     - -15.9 to +16.6 ps
     - -12.0 to +17.1 ps
     - -17.3 to +18.9 ps
   * - Hold buffers, clock stage and ECO
     - 1,222 and 76
     - 992 and 86
     - 644 and 161
   * - Cells, SLVT share
     - 17,630, 17.0%
     -
     - 16,912 with 352 spares, 20.9%

Flat timing of both levels (``make flat-timing`` on this build) gave +17.2 ps of setup at SS and
+3.8 ps of hold at FF at 769.2 ps, and +81.3 and +3.8 ps at 833.3 ps. The worst setup path is still
``cfg_in_data[32]`` into its port register, and the worst hold path the partition's own scan path
into a gated queue word. The port budgets held at all eight copies at both periods, with worst
margins of +28.9 ps (input max, ``u_pipe7/cfg_req_data[60]``), +12.2 ps (input min), +94.8 ps
(output max), +32.9 ps (output min) and +2.9 fF (load).

The FF spread did not shrink: the station branches still take SLVT delay chains, which scale from
SS to FF differently from the partition's tree. The timing figures are from ``--only timing`` runs,
not a whole sign-off run, and rest on the SRAM's typical-only view, so they are estimates. DRC, LVS,
power and IR were not run on this build.
