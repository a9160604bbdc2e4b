Port budgets 1
==============

The partition's port budgets were measured against the routed top. The delay budgets are read
in the flat sessions as before, and the transition and load budgets are now read at the
partition pins. You can repeat it with::

   make port-budgets

The target first runs the four flat sessions of the run record Flat timing 1, where an input has
changed. It then runs six sessions of the top alone, one thread each and four at a time, in
``func`` and ``shift`` at SS, TT and FF. In these sessions every copy is a cell of the partition's
routed timing view for the corner, and only that corner's cells are loaded. The top's netlist and
SPEF are the copies that the flat sessions took, so both sets of budgets are measured on one
layout. ``build/budgets/port_budgets.txt`` holds the table.

Where each budget is measured
-----------------------------

.. list-table::
   :header-rows: 1

   * - Budget
     - Session
     - Read at
   * - Input max and min, output max and min
     - Flat, SS for max and FF for min
     - The cells behind each partition pin, from each copy's own mean register clock arrival
   * - Transition
     - Top on the partition's views, SS, TT and FF
     - Each partition input pin, ``clk`` included, rising and falling slew
   * - Load
     - Top on the partition's views, SS, TT and FF
     - Each partition output pin, as the top net's wire in the SPEF and the top's cell pins on it, at
       the worst corner

In a flat session an input's slew is read at the first cell inside the partition, after the
partition's own wire from the pin, while the reference driver (``BUFx4_ASAP7_75t_R`` into 20 fF)
stands at the pin. At ``u_pipe7/scan_in[1]`` the flat session reads 50.5 ps at FF and the pin
reads 20.6 ps. The top's sign-off electrical check, on the partition's views and its own
extraction, gives 20.59 ps there (``build/signoff_top_elec``, on the top of about 07:10).

The flat load figure already stopped at the pin. It added the top SPEF's wire on the net to the
top's cell pins, and over the 904 partition outputs it agrees with the pin reading within
0.03 fF. Note that the timer counts the view's own output pin capacitance (7.49 fF at
``cfg_credit``) into the net's pin load. That part lies inside the partition and is left out.

Each top session checks that the timer's pin load is the sum of the pins on the net and that the
net's driver has parasitics. The script then checks that the timer's wire capacitance equals the
sum of the net's ``*CAP`` lines in the SPEF within 0.01 fF.

Databases
---------

The run was made on commit ``31ff266`` with the scripts of this change. The build records no
layout run for the top's files.

.. list-table::
   :header-rows: 1

   * - File
     - Written, UTC
     - sha256
   * - ``build/ermera_cls/final.v``
     - 2026-12-25 07:32:43
     - ``0b6cd2429e68``
   * - ``build/ermera_cls/final.spef``
     - 2026-12-25 07:32:44
     - ``1cd4f4f810ad``
   * - ``build/cls_pipe/final.v``, flat sessions only
     - 2026-12-25 05:43:50
     - ``d3226268fefc``
   * - ``build/cls_pipe/final.spef``, flat sessions only
     - 2026-12-25 05:43:50
     - ``6c1e3a438e95``
   * - ``build/cls_pipe/final/cls_pipe_slow.lib``
     - 2026-12-25 07:10:36
     - ``b0395e7a4ca7``
   * - ``build/cls_pipe/final/cls_pipe_typical.lib``
     - 2026-12-25 07:10:39
     - ``b37909278cbf``
   * - ``build/cls_pipe/final/cls_pipe_fast.lib``
     - 2026-12-25 07:10:37
     - ``7eeecdf476f1``

The top was rewritten at 07:23:27 and again at 07:32:43 after the version of about 07:10. The
figures below are from the 07:32:43 top. The 07:23:27 top gave the same worst margins.

Results
-------

The reference driver gives 80.0, 50.3 and 35.1 ps rising and 61.9, 41.2 and 30.2 ps falling at SS,
TT and FF, and each edge is held to its own reference. Both modes give the same worst margins, apart
from output max, which is +210.7 ps in ``func``.

.. list-table:: Worst margin over the eight copies
   :header-rows: 1

   * - Budget
     - Margin
     - Where
   * - Input, max 500 ps, SS
     - +100.4 ps
     - ``u_pipe7/cfg_req_data[60]``
   * - Input, min 0 ps, FF
     - +7.5 ps
     - ``u_pipe7/key_tag[0]``
   * - Output, max 500 ps, SS
     - +210.6 ps
     - ``u_pipe7/cfg_rsp_data[62]``
   * - Output, min -40 ps, FF
     - +18.6 ps
     - ``u_pipe4/res_action[20]``
   * - Load, 20 fF
     - **-0.2 fF**
     - ``u_pipe4/scan_out[3]``, 19.64 fF of wire and 0.58 fF of pins at FF
   * - Transition, SS
     - +26.7 ps
     - ``u_pipe0/cfg_req_data[31]``, 35.1 ps falling (40.9 ps rising)
   * - Transition, TT
     - +16.9 ps
     - ``u_pipe2/scan_in[3]``, 24.2 ps falling
   * - Transition, FF
     - +9.2 ps
     - ``u_pipe6/clk``, 21.0 ps falling. The worst data input is ``u_pipe7/scan_in[1]`` at +10.1 ps.

The table ends with::

   MISS func u_pipe4 load budget missed by 0.2 at scan_out[3]
   MISS shift u_pipe4 load budget missed by 0.2 at scan_out[3]
   port budgets: FAIL

The load miss is real. The top's wire on the ``scan_out[3]`` net of ``u_pipe4`` alone takes
19.6 fF, and the same pin of ``u_pipe2`` keeps only 0.3 fF. A buffer near the pin, or a
capacitance bound on the nets at the partition outputs in the top's repair, would mend it. Every
input transition holds with at least 9 ps to spare.

.. list-table:: Effect of reading at the pins, same top
   :header-rows: 1

   * - Figure
     - At the first cell, flat
     - At the partition pin
   * - Transition, FF
     - -20.1 ps, ``u_pipe7/scan_in[1]`` in ``shift``
     - +9.2 ps
   * - Transition, SS
     - +5.2 ps, ``u_pipe1/scan_in[2]`` in ``shift``
     - +26.7 ps
   * - Load
     - -0.2 fF, ``u_pipe4/scan_out[3]``, ``shift`` only
     - -0.2 fF, both modes
   * - Pins held, ``func``
     - 1,064 inputs and 848 outputs with a timed path
     - All 2,048

The flat column is the previous script's reading, worked out from this run's flat sessions. It
held only the pins with a timed path in the mode, so ``scan_in`` and ``scan_out`` went unchecked in
``func``. Transition and load do not depend on a timed path, and the pin sessions check every
pin.

Failing on bad inputs
---------------------

Each case was run with the top of 07:23:27 and its own output folder under ``build/budgets``.
Every case exits 1.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - SPEF with 60 fF added on the net into ``u_pipe0/cfg_req_data[31]``
     - Transition missed there by 151.5, 99.2 and 72.4 ps at SS, TT and FF
   * - SPEF with 10 fF added on the net of ``u_pipe5/cfg_credit``
     - Load missed there by 1.4 fF
   * - SPEF without the net into ``u_pipe0/cfg_req_data[31]``
     - ``the top net net2920 driven by rebuffer2920/Y has no parasitics``, in all six sessions
   * - SPEF with an extra field on a ``*CAP`` line
     - Every top session stops at ``Error: 1670 ... syntax error``
   * - A misspelled view, ``cls_pipe_fst.lib``
     - ``FAIL missing input``
   * - A 3 s time-out
     - ``FAIL session ... timed out after 3 s``

Unchecked
---------

No bad input made the timer's wire differ from the SPEF's sum, because each edit above changed
both alike, so that comparison has not been seen to fail. The views carry input ``max_transition``
limits of 65, 45 and 31.5 ps at SS, TT and FF, below the references. The sign-off electrical check
holds those limits, and this run does not. The pin sessions use the router's extraction of the top
at a single corner. The sign-off check named above, on its own extraction at SS, reads
40.64 ps at ``u_pipe0/cfg_req_data[31]`` where this run reads 40.9 ps.
