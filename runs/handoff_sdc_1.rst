Hand-off SDC 1
==============

The constraint views handed over for chip integration, the functional and shift views of both
levels at both grades, sourced the sign-off command's SDC helper from its installed place and
took the reference of every port delay from it. Where that installation is absent, a view stops at
that line and no port delay is read. The read-back of ``make handoff`` ran where the helper exists,
so it could not see this. Release 2.0's committed view, read in the timer with the helper's folder
hidden from the process:

.. code-block:: text

   views/ermera_cls/ermera_cls_1g2_func.sdc, line 49:
   couldn't read file "/opt/signoff/sdc.tcl"

The helper returns ``-clock clk -reference_pin PIN``, where PIN is the register clock pin nearest
the mean clock arrival over the corners of its session. ``make handoff`` now runs one session of
each level and mode on the routed database, with SS, TT and FF loaded, asks the helper for that
pin, and writes it with its distance to each corner's mean into a table. Each view names the pin in
place of the helper. The read-back refuses any ``source``, answers the committed constraints'
helper call with the same pin, so that the view must match them command for command, and reads
each view on the hand-off netlist in the timer, where every port delay must name the pin (510 on
the partition, 2,027 on the top). The self-test gains a view that sources the helper and one whose
pin does not exist; both fail. With the helper's folder hidden, all eight new views pass.

One pin serves every corner:

.. list-table::
   :header-rows: 1

   * - Level
     - Pin to the mean at SS, TT, FF
   * - ``cls_pipe``
     - 0.43, 0.21, 0.28 ps
   * - ``ermera_cls`` (run ``ermera_cls_route_9``)
     - 4.3, 2.9, 2.2 ps, later than the mean

At the top, a chip run that reads the view at SS therefore finds input setup 4.3 ps harder and
output setup 4.3 ps easier than sign-off, which reads each corner in a session of its own. No
other register does better at every corner. The views in ``views/`` were written again by ``make
handoff-views`` from the routed layouts, since the reference now needs them.
