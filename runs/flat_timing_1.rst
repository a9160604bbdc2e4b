Flat timing 1
=============

The routed top was timed flat with all eight copies of the routed partition, from the netlist and
SPEF of each level, and the partition's port budgets were measured on the same sessions. You can
repeat it with::

   make flat-timing
   make port-budgets

Each target snapshots the four layout files into ``build/flat/inputs`` and runs four static timing
sessions side by side, one thread each: setup at SS and hold at FF, in ``func`` and ``shift``.
The sessions are run again only when the content of an input, the constraints or the scripts has
changed. ``build/flat/summary.txt`` and ``build/flat/port_budgets.txt`` hold the results.

Databases
---------

The build records no commit for its layout files. The run was made at commit ``e3fc1be`` on these:

.. list-table::
   :header-rows: 1

   * - File
     - Written, UTC
     - sha256
   * - ``build/ermera_cls/final.v``
     - 2026-12-25 06:52:39, the same content as at 06:04:57
     - ``1c6e4be83010``
   * - ``build/ermera_cls/final.spef``
     - 2026-12-25 06:52:39, the same content as at 06:04:57
     - ``6a0d4d548871``
   * - ``build/cls_pipe/final.v``
     - 2026-12-25 05:43:50, after the supply via ECO
     - ``d3226268fefc``
   * - ``build/cls_pipe/final.spef``
     - 2026-12-25 05:43:50
     - ``6c1e3a438e95``

The cells are the kit's NLDM libraries of every threshold, SS for setup and FF for hold. The SRAM
has a typical view only. The top's constraints give it the doubled derate, so every path through
an SRAM is an estimate.

How the sessions read the constraints
-------------------------------------

Each session reads the top's constraints for its mode with clocks propagated and 5% OCV. Three
points differ from a session on the top alone.

The top's port budgets count from the mean clock arrival at the top's own registers. In a flat
session ``at_mean_arrival`` would average over the partitions' 16,528 registers too, and it picked a
register inside ``u_pipe3``, 13.7 ps before the top's mean at SS. The clock is therefore held off
each copy's clock root while the constraints are read, and released before timing. The chosen
reference then lies within 0.1 ps of the top's mean at both corners.

The kit's clock gates carry the condition ``(ENA) + (!ENA * SE)`` on their clock arc. With
``scan_en`` held high the timer cut the clock at every gate, and the shift mode lost most of its
checks. The sessions read copies of the three SEQ libraries with that one condition removed, ten
lines in each.

The partition's own constraints hold two exceptions, and the top's constraints repeat both. The
case value of ``scan_en`` was checked at the cells behind each copy's ``scan_en`` pin, and the SRAM
derate was checked to find the SRAM cell. The partition's false path from ``scan_en``
belongs to the layout flow only and is not carried over. No other exception is needed.

.. list-table:: Effect of the two session fixes
   :header-rows: 1

   * - Figure
     - Without the fix
     - With the fix
   * - ``func`` setup WNS at SS, reference of the top's budgets
     - +27.6 ps, a register in ``u_pipe3`` at 520.6 ps
     - +15.5 ps, a row 1 station at 534.3 ps
   * - ``shift`` unconstrained endpoints
     - 19,305
     - 0

Flat timing
-----------

Every session passes. No path fails, every loaded net is annotated and no endpoint is
unconstrained. The 38 unannotated drivers are full-adder carry outputs at the top with no load. In
``func`` the scan inputs of the 72 chain heads (8 at the top and 8 in each copy) are reached only
from ``scan_in``, which the top's constraints declare false in that mode. They are counted apart.

.. list-table::
   :header-rows: 1

   * - Mode, check
     - WNS, ps
     - Worst path
     - Worst in a copy, ps
     - Session, s
   * - ``func`` setup, SS
     - +15.5
     - ``cfg_in_data[59]`` to ``u_decoder.beat_parity[7]``
     - +75.9
     - 65
   * - ``func`` hold, FF
     - +5.7
     - ``key4_data[24]`` to ``g_port[4].key_word[24]``
     - +10.8
     - 70
   * - ``shift`` setup, SS
     - +205.6
     - ``rst_n`` to ``u_reset_sync.first_stage_n``, its 833.3 ps bound
     - +5,826.9
     - 66
   * - ``shift`` hold, FF
     - +5.7
     - as in ``func``
     - +10.8
     - 67

TNS is 0 in all four, and the four sessions took 79 s together. The worst paths lie at the top's
ports, and the worst path through a partition pin has +159.6 ps of setup slack and +44.1 ps of hold slack. For comparison, the top's
sign-off on the partition's views read +12.1 ps and +3.3 ps (run ``ermera_cls_signoff_1``), on
the top database of 05:02, which was rewritten before this run.

Port budgets
------------

The budgets count from the mean clock arrival at each copy's own registers. The flat sessions see
those registers and the top's real tree into them, while a session on the partition's views only
sees the ``clk`` pin and a fixed insertion, so the flat sessions were used. The budgets themselves
are read from the partition's constraints by the timer, and the driver reference is a
``BUFx4_ASAP7_75t_R`` into 20 fF with no input transition, as ``set_driving_cell`` gives it.

.. list-table:: Worst margin over the eight copies, ``func``
   :header-rows: 1

   * - Budget
     - Margin
     - Where
   * - Input, max 500 ps, SS
     - +83.6 ps
     - ``u_pipe7/cfg_req_data[7]``
   * - Input, min 0 ps, FF
     - +15.8 ps
     - ``u_pipe3/key_tag[0]``
   * - Output, max 500 ps, SS
     - +205.2 ps
     - ``u_pipe3/cfg_rsp_data[52]``
   * - Output, min -40 ps, FF
     - +39.7 ps
     - ``u_pipe7/res_kind[1]``
   * - Load, 20 fF
     - +1.9 fF
     - ``u_pipe5/cfg_credit``, 17.5 fF of wire
   * - Input transition, SS
     - **-77.6 ps**
     - ``u_pipe1/key_data[10]``, 157.6 ps against 80.0
   * - Input transition, FF
     - **-37.0 ps**
     - ``u_pipe1/key_data[10]``, 72.1 ps against 35.1

In ``shift`` the figures are the same, apart from the scan ports' 6 ns budgets. The load margin
there falls to +0.5 fF at ``u_pipe4/scan_out[5]``, and the input transition at FF to -49.8 ps at
``u_pipe4/scan_in[2]``.

The transition budget is missed at every copy. The row stations drive the partition inputs
through ``INVx1`` cells, for instance ``_06975_`` into 9.8 fF, which gives 156 ps at SS. Flat timing
includes these edges and passes, so the miss is against the partition's own sign-off, whose input
buffers were timed with a faster edge. A transition bound on the nets into the partition pins in
the top's repair would mend it.

Unchecked
---------

In ``func``, 64 ``scan_in`` and 56 ``scan_out`` pins have no timed path in the flat session and are
not held to a budget. The shift mode checks them. An input's arrival is read at the cell behind the
pin and an output's required time at the cell that drives it. The wire between lies inside the
partition and adds well under a picosecond. The driving cell's own delay, which the partition's
timing adds to its input budget, is not credited.
