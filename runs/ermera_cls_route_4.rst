ermera_cls route 4
==================

Run ``port_budgets_1`` found that the stations drove the partition inputs through ``INVx1`` cells,
with edges up to 158 ps at SS, where the partition's budgets take a ``BUFx4_ASAP7_75t_R`` into
20 fF (80 ps). The partition's timing views now state 65, 45 and 31.5 ps at SS, TT and FF as each
data input's ``max_transition``, and the top's repair sized the drivers to them. A
``set_max_transition`` on the partition pins in the top's constraints was tried first, and the
timer refused it (STA-0100: a pin can't be used there).

The new layout missed timing. Sign-off's slack check read setup -7.1 ps at SS (the decoder's
request word to the row 3 station) and hold -10.9 ps at SS and -4.6 ps at FF, on input paths into
the decoder's parity registers and the key port registers. The global route's repair had ended at
+7.7 ps of hold on the same parity register, so its wire estimate was 18 ps optimistic there.

Timing ECO
----------

A scripted ECO stage now runs on the routed database (``flow/ermera_cls/eco_timing.tcl``). It
extracts the wires, reads them at both corners and repairs on them, then places and routes only
the cells that it changed. Each version was judged by the slack, clock, electrical, routing and
placement checks of the sign-off command on the routed top.

.. list-table::
   :header-rows: 1

   * - ECO version
     - Setup, SS
     - Hold
     - Other checks
   * - None (the flow alone)
     - -7.1 ps
     - -10.9 ps SS, -4.6 ps FF
     - pass
   * - Hold and setup repair, setup margin 3 ps in hold repair
     - -2.7 ps: a 67 ps delay cell at a parity register's D
     - +6.3 ps
     - 12 pins over the 320 ps slew limit
   * - Setup margin 15 ps in hold repair, new cells join the fence they feed
     - +12.6 ps
     - +7.7 ps
     - 14 pins over the slew limit: delay cells of the global route's repair, resized down,
       110 um from their registers
   * - Slews mended after each repair
     - +12.6 ps
     - +7.1 ps
     - 2 pins at 326 ps
   * - A second round for slews on the routed repair
     - +12.6 ps
     - +7.1 ps
     - pass
   * - A third round buffering the partition outputs over 17 fF of wire
     - +12.6 ps
     - +7.1 ps
     - pass

A further version moved every far delay cell into its register's fence and added a 18 fF limit on
the partition outputs to the views. The flow then built another tree, and 52 port registers were
over the port skew bound (50.4 ps against 41.7 ps, run ``ermera_cls_route_5``). Both changes were
taken back, and the third round above buffers the three outputs that missed the load budget
(u_pipe4 ``scan_out[3]`` at 19.6 fF of wire, ``scan_out[5]`` and u_pipe2 ``scan_out[3]``).

.. code-block:: text

   eco: routed, slow setup -8.6 hold -17.5, fast setup 184.0 hold -6.9
   eco: round 1, 617 cells added or resized, 28 of them into a register's fence
   eco: round 2, 13 cells added or resized, 0 of them into a register's fence
   eco: 3 partition outputs buffered
   eco: after the ECO, slow setup 18.2 hold 12.9, fast setup 167.7 hold 5.1

The ECO's own figures come from the layout tool's extraction and timer, and sign-off reads the
same layout at +12.6 ps setup and +7.1 ps hold. The flow is not robust against small changes of
its inputs: each change of the views gave a new clock tree and new misses, and only the ECO closed
this one.
