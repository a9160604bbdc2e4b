ermera_cls sign-off 1
=====================

The first whole sign-off run of the top (``signoff run signoff/ermera_cls.toml -j 12``) read the
routed top of run ``ermera_cls_route_1``, with each partition timed by its routed views and
counted with the power of its own passing run (``cls_pipe_signoff_1``). Function, logic, timing,
placement, routing, grid, power, LVS, levels and goals passed, 26 checks in all, and the verdict
was ``SIGNOFF FAIL ermera_cls`` on crossings, ir, drc and record.

.. code-block:: text

   FAIL  crossings    1 of 2 items passed, 43 s
           fail unlisted/func: 65 crossings with no [[crossing]] entry: rst_n (asynchronous) to
           u_reset_sync.first_stage_n (clk), scan_in[63] (asynchronous) to u_pipe7.scan_in[7] (clk).
   PASS  slack        36 of 36 items passed, 55 s
   PASS  gatesim      20 of 20 items passed, 175 s
   PASS  clocks       10 of 10 items passed, 178 s
   PASS  power        3 of 3 items passed, 208 s
   PASS  lvs          7 of 7 items passed, 537 s
   FAIL  ir           0 of 2 items passed, 574 s
           fail drop/VDD: 4.661 % (at most 2.5), 32.6 mV at u_pipe6 (214.091, 73.312)
           fail drop/VSS: 4.6149 % (at most 2.5), 32.3 mV at u_pipe7 (277.088, 70.153)
   FAIL  drc          3 of 4 items passed, 1813 s
           fail rule/M4.S.2: 114 of 'Min. horizontal spacing between M4 : 40nm' at (301.11, 155.57)
           in ermera_cls, (301.14, 155.57) in ermera_cls, (301.11, 150.97) in ermera_cls and 111 more
   SIGNOFF FAIL ermera_cls (not signed off): 26 passed; failed: crossings, ir, drc, record

Crossings
---------

The reset and the functional-mode scan inputs had no entry. The configuration now lists the reset
into ``u_reset_sync`` as a reset crossing and ``scan_in`` into the partitions as static, with its
reason, and ``--only crossings`` passes (4 of 4 items).

IR drop
-------

Every partition reads its worst drop, 30.7 to 32.6 mV, at one point on its spine-side edge
(x = 214.09 um for the west copies). The check draws each partition's whole current, 122.4 mW at
0.7 V, at the supply pins of its abstract, and that abstract carries pin shapes on M1, M2 and M5
at the die edge as well as its M6 pins. The top's M7 straps stop short of that edge since the
1.5 um halo that cleared the router violations of run ``ermera_cls_route_1``. The top's own worst
cell, at the north edge, reads 22.5 mV (3.2%), so the top grid is also short of its 2.5% without
the partitions' pins. The plan puts the partition's supply pins on M6 only. The fix is to write
the partition's supply pins on M6 alone and to strengthen the top's straps over the north zone,
which needs the partition's and the top's layouts rebuilt. It was not made in this run.

DRC
---

The deck ran on 628 of the die's 3,136 windows and found 114 markers of M4.S.2, the first at
(301.11, 155.57) um. Read from the window reports, every marker lies inside a partition copy, at
x = 34, 185, 301 and 453 um of the die, which is about 33 and 185 um from the spine edge in the
west (MY) and east (R0) copies alike. The partition's own run found none (run
``cls_pipe_signoff_1``), which may mean that its windows did not cover those places, or that the
merge adds a shape there. The cause is open.

Record
------

``runs/signoff.csv`` has no row for the top until a whole run is made with ``--record``.
