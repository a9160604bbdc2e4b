ermera_cls route 8
==================

The top was built again, with its RTL and floorplan unchanged, around the views of release 2.0's
partition (run ``cls_pipe_route_3``, build C). The partition's port registers now sit 197.6 ps
behind its ``clk`` pin at SS and 129.0 ps at FF in its views, against 174.7 and 103.3 ps in
release 1.1, so the trunk balance put 83 delay buffers into the branches, and the top's port
registers moved from 417.4 to 430.1 ps of mean insertion at SS in sign-off (319.9 to 329.9 ps at TT,
267.1 to 275.5 ps at FF). The chip's clock balancing must take up the new figures.

Timing ECO
----------

The flow's routed top had +28.2 ps of setup at SS and +2.2 ps of hold at FF on extracted wires,
and the scripted ECO repairs hold. Its third round, which buffers partition outputs with long
wires, ended far short of setup:

.. code-block:: text

   eco: after round 1, slow setup 21.9 hold 20.3, fast setup 164.1 hold 10.1
   eco: u_pipe1/res_action[20] drives 17.3 fF of wire, buffered
   eco: u_pipe5/scan_out[3] drives 19.9 fF of wire, buffered
   eco: after the ECO, slow setup -75.2 hold 20.3, fast setup 164.1 hold 10.1

Flat timing showed the path, the hop of key bit 11 from the north zone to row 3's station. Hold
repair in the first round had turned a ``BUFx6f`` on that hop into an ``HB1xp67`` hold cell, which
drove 15.5 fF with 252 ps of slew, and the slew repair of the second round put an RVT ``BUFx2``
behind it:

.. code-block:: text

   834.6 ^ _08825_/Y (INVx1_ASAP7_75t_L)
   949.0 ^ rebuffer5168/Y (HB1xp67_ASAP7_75t_SL)       15.5 fF  251.6 ps slew
  1092.5 ^ load_slew11191/Y (BUFx2_ASAP7_75t_R)        18.0 fF  151.2 ps slew
  1187.2 ^ g_row[3].u_station.key_word[11]$_DFF_P_/D
                             -74.9   slack (VIOLATED)

A fourth round now repairs setup after the slew and port repairs, with a hold margin of 3 ps, and
routes only what it changes. It changed five cells on nine nets:

.. code-block:: text

   eco: after round 3, slow setup -75.2 hold 20.3, fast setup 164.1 hold 10.1
   eco: round 4, 5 cells added or resized, 0 of them into a register's fence
   eco: after the ECO, slow setup 16.0 hold 20.3, fast setup 164.1 hold 10.2

Partition input budgets
-----------------------

``make port-budgets`` on that build failed the partition's least input budget of 30 ps at the key
tag bits of rows 1 to 3, in both modes and at both grades:

.. code-block:: text

   budgets: FAIL func u_pipe4 input min budget missed by 9.4 at key_tag[0]
   budgets: FAIL func u_pipe6 input min budget missed by 12.6 at key_tag[0]
   budgets: FAIL func u_pipe7 input min budget missed by 11.2 at key_tag[0]

The budget counts from the mean clock arrival at all of the partition's registers. Release 2.0's
deeper partition tree puts that mean later than its port registers, which the trunk balance aims
at the stations: in flat timing at FF the mean of ``u_pipe6`` moved from 289.1 to 317.7 ps, and the
earliest arrival at its ``key_tag[0]`` only from 331.8 to 335.6 ps. The partition's view can't see
the budget, and its hold slack at the key tag pins stood 29 to 35 ps, 33 to 35 ps above the
budget's margin.

A build that aimed the trunk at the partition's register mean, as the clock stage estimates it
(7.7 ps behind the port registers at SS and 7.3 ps at FF), still missed by up to 5.2 ps and took
the top's flat setup at 769.2 ps from +16.4 to +10.3 ps, so it was taken back. The ECO now gives the
partitions' clk pins 42 ps of hold uncertainty in place of 8, in its own session only, so that hold
repair leaves every partition input 40 ps of hold by the view. The first round then inserted 683
hold buffers (59 before), every budget held at all eight copies with the least input margin at
+9.4 ps (``u_pipe4``, ``cfg_req_data[12]``), and the flat setup at 769.2 ps is +12.0 ps with hold
+9.3 ps. The constraints that sign-off reads are unchanged.

Results at 769.2 ps
-------------------

The figures are those of ``make_signoff_8``, whose clean build gave this layout again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (``make_signoff_7``)
     - This build (``make_signoff_8``)
   * - Setup at SS, top alone
     - +16.6 ps
     - +16.3 ps
   * - Hold at FF, top alone
     - +8.7 ps
     - +8.8 ps
   * - Flat setup and hold
     - +17.2, +4.0 ps
     - +12.0, +9.3 ps
   * - SRAM gate enables in flat timing, setup at SS and hold at FF
     - no gates
     - +157.3, +97.3 ps at 176 gates
   * - Least input budget margin at the partitions
     - +12.1 ps
     - +9.4 ps
   * - Port register skew at SS
     - 35.3 ps
     - 30.5 ps
   * - Top IR drop, VDD and VSS
     - 0.794%, 0.884%
     - 0.649%, 0.609%
   * - Block power at the workload
     - 1,043.9 mW
     - 503.4 mW
   * - Placed cells
     - 16,912
     - 17,535

Before the budget repair, the whole run of ``ermera_cls_1g3.toml`` on the first build of this
record (run ``ermera_cls_signoff_7``), with the partition's run ``cls_pipe_signoff_5`` as its level
below, had passed 28 checks, DRC on 628 of 3,136 windows among them. It failed ``rebuilt``, because
``views/`` still held release 1.1's views, ``levels``, because the partition's run had failed those
two checks, and ``record``, because power fell from 1,043.8 to 503.3 mW. Power and IR rest on the
SRAM's typical-only view, so they are estimates, and the partitions are timed by their views.
