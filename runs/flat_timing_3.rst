Flat timing 3
=============

``make flat-timing`` now times the shift mode on the kit's own Liberty files. The sessions of runs
``flat_timing_1`` and ``flat_timing_2`` read run-time copies of the three SEQ libraries with one
``when`` condition removed from the clock gate's output arc. This run reads no copy, and every
figure is the same as before.

Cause
-----

The clock gate ``ICGx1_ASAP7_75t_R`` has three arcs from ``CLK`` to ``GCLK``. Two carry a falling
edge only, under the conditions ``(ENA) + (!ENA * SE)`` and ``(!ENA * !SE)``. The third has no
condition and is the only one that carries the rising edge. The timer drops an unconditional arc
wherever another arc between the same pins has a condition that evaluates to 1. With ``scan_en``
held at 1 the first condition is 1 whatever ``ENA`` is, so the gated registers lose their rising
clock. A session on the kit's libraries with the shift constraints as they stand leaves 19,305
endpoints unconstrained::

   exp: kit_ss endpoints 51871 timed 24891
   exp: kit_ss unconstrained 19305

Fix
---

The shift sessions hold the ``SE`` pin of every clock gate at 0 by case analysis, before the
constraints are read. ``scan_en`` keeps its case value of 1 at the port, so every scan flip-flop
still shifts. At the gates the condition is left depending on ``ENA``, which is unknown, so the
unconditional arc passes the clock. The setting is made before ``at_mean_arrival`` runs in the
constraints, so the reference of the top's budgets is found among all the top's registers. The
session checks that each gate's pin reads 0 after the update and that the scan flip-flops behind
``scan_en`` read 1. It accepts one warning at each gate that the two values differ, and no other::

   flat: shift slow held the test enable of 149 clock gates at 0 (30 s)
   Warning 1521: propagated logic value 1 differs from constraint value of 0 on pin u_decoder.u_beat_gate.u_icg/SE.
   flat: shift slow setup slack at 51871 of 51871 endpoints (64 s)

The gates' ``ENA`` pins are then checked under their ``!SE`` conditions as well, at the shift
period. This adds no endpoint, and the worst of these checks has +9,200.1 ps of setup slack
(``u_decoder.u_beat_gate``) and +51.2 ps of hold slack (``g_port[7].u_key_gate``). The new
``endpoints`` and ``timed`` columns of the summary count the endpoints of each session and those
with a finite slack.

Results
-------

The run used commit ``31a539f`` with its working tree, on the top written at 09:16:35 UTC (sha256
``7be260ecd50a``, the same content as the top of 08:32:23) and the partition of 05:43:50
(``d3226268fefc``). The earlier method was run again on copies of the same four files for the
table.

.. list-table::
   :header-rows: 1

   * - Session
     - Library copies, WNS ps
     - Kit libraries, WNS ps
     - Endpoints, timed of all
     - Unconstrained
   * - ``func`` setup, SS
     - +16.1
     - +16.1
     - 51,727 of 51,871
     - 0
   * - ``func`` hold, FF
     - +8.0
     - +8.0
     - 51,726 of 51,871
     - 0
   * - ``shift`` setup, SS
     - +275.7
     - +275.7
     - 51,871 of 51,871
     - 0
   * - ``shift`` hold, FF
     - +8.0
     - +8.0
     - 51,870 of 51,871
     - 0

The endpoint counts are the same both ways. In ``func`` the 144 endpoints without slack are the
72 ``scan_out`` ports and the scan inputs of the 72 chain heads, all behind false paths. At FF
the first stage of the reset synchronizer has none either in both modes, because its hold check
from ``rst_n`` is false. TNS is 0 in every session. The worst paths, the mean clock arrivals and the
port measurements (``ports.tsv``) match those of the library copies line for line, so ``make
port-budgets`` reads the same figures. The written constraints differ only in the 149 case values
at the gates.

``make flat-timing`` took 92 s, and the earlier method took 93 s on the same files under the same
load. Each session took 78 to 90 s, against 60 to 62 s in the run of 08:39 on a less busy machine.

Freeing ``scan_en``
-------------------

The scan flip-flop's unconditional checks at ``D`` stay in force with ``SE`` at 1, so the shift
sessions already time the functional paths at the 10 ns shift period. Freeing ``scan_en`` would
add the paths from ``scan_en`` itself. This was run as an experiment and is not used. It has
71,144 endpoints, the 51,871 above and the ``SE`` pins of the 19,124 scan flip-flops and the 149
gates, with the same worst slacks of +275.7 ps and +8.0 ps. ``scan_en`` reaches these pins with
+4,026.9 ps of setup slack (``u_pipe7``'s read-back clock gate) and +33.8 ps of hold slack
(``u_decoder.reply_data[41]``). It still needs the gates held at 0 while the constraints are
read, because they set the case value of ``scan_en`` before they place the reference of the top's
budgets. It would also depart from the shift constraints and from sign-off, which hold
``scan_en`` at 1, and ``make port-budgets`` was not tried on it.

Unchecked
---------

No flat session times ``scan_en`` to the ``SE`` pins, as before. The two figures above come from
the experiment only. ``make port-budgets`` was not run again, since its inputs from the flat
sessions did not change.
