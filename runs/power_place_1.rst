Power place 1
=============

The saving of the SRAM clock gates was first judged at placement, before the partition was
routed. ``make place-power`` times the placed database with placement parasitics, annotates it with
the workload's activity from a sign-off run of the partition (the run ``+test=workload +seed=1``
over the whole run, 40,208 cycles), and adds the limits' 2 mW to each of the 22 SRAMs. The
activity is given per cycle of ``clk``, so one run serves both grades. No clock tree exists at
placement, so the clock group holds only the clock gates.

Release 2.0's placement (run ``cls_pipe_route_3``, build C) was read with the activity of
``cls_pipe_signoff_5``, and release 1.1's placement, rebuilt in run ``release_rebuild_1``, with
the activity of release 1.2's run of ``make_signoff_7``. The second stands for release 1.2, whose
partition is release 1.1's placement with ECO 1 in its metal.

.. list-table:: Partition power at placement, mW
   :header-rows: 1

   * - Part
     - Release 1.2, 1.2 GHz
     - Release 2.0, 1.2 GHz
     - Release 1.2, 1.3 GHz
     - Release 2.0, 1.3 GHz
   * - SRAM cells (clock pins, other pins, leakage)
     - 74.073
     - 11.974
     - 80.009
     - 12.735
   * - Flip-flops
     - 2.342
     - 2.337
     - 2.537
     - 2.532
   * - Other logic
     - 0.559
     - 0.569
     - 0.605
     - 0.615
   * - Clock gates, no tree yet
     - 0.009
     - 0.095
     - 0.010
     - 0.103
   * - SRAM power of the limits
     - 44.000
     - 44.000
     - 44.000
     - 44.000
   * - Total
     - 120.983
     - 58.975
     - 127.161
     - 59.986

The placement of release 2.0 reads 51% less than release 1.2's at both grades, against the goal
of a fifth (98.0 and 103.0 mW). The SRAM cells fall from 74.1 to 12.0 mW at 1.2 GHz, because a
gated SRAM's clock pin pulses only in the 6% to 21% of cycles that enable it (run
``power_measure_1``). Routing was started on this result. In sign-off the routed partition draws
61.3 mW at 1.3 GHz (run ``cls_pipe_signoff_5``), 1.3 mW over its placement, most of it the clock
tree that placement does not have.

These figures rest on the SRAM's typical-only view, which charges 1.345 pJ on every edge of its
clock pin whether the SRAM is enabled or not, so they are estimates. A compiled SRAM's view charges
a disabled edge less, and the same gates would save less there. Of the annotated pins, 36,640 of
release 2.0's placement and 36,805 of release 1.1's took their activity from the run, and the
remaining inputs (331 and 127, buffers that placement added) took it by propagation.
