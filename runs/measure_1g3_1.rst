Measure 1g3 1
=============

The release 1.0 layouts were timed at the 1.3 GHz grade's period of 769.2 ps before anything was
changed. They are the layouts of ``make_signoff_2`` (top DEF ``bee07f6f8c57``, partition DEF
``8bbe9a6575e8``), timed by the timing group of the two new configurations, the top with the
partition's timing views of the same build:

.. code-block:: text

   signoff run signoff/cls_pipe_1g3.toml --only timing -j 4 --out build/measure_pipe_1g3
   signoff run signoff/ermera_cls_1g3.toml --only timing -j 6 --out build/measure_top_1g3

Both levels fail setup at SS in the functional mode, and every other timing item passes. The
tightest of these is the top's minimum period at the partitions' ``clk`` pins, +11.7 ps at SS.

.. code-block:: text

   cls_pipe_1g3    setup/func/SS         -0.035573 ns (at least 0), cfg_req_valid to u_update.request_select[10]$_DFFE_PP_/D; 42 of 5777 endpoints miss, by 0.5226 ns in all
   cls_pipe_1g3    output_setup/func/SS  -0.018112 ns (at least 0), u_readback.response_data[53]$_SDFF_PP0_/QN to cfg_rsp_data[53]; 39 of 113 endpoints miss, by 0.3137 ns in all
   cls_pipe_1g3    hold/func/FF          0.009037 ns (at least 0), cfg_req_data[76] to u_update.queue[2].word[76]$_DFF_P_/D
   ermera_cls_1g3  setup/func/SS         -0.051105 ns (at least 0), cfg_in_data[45] to u_decoder.port_data[45]$_DFF_P_/D; 86 of 6548 endpoints miss, by 1.989 ns in all
   ermera_cls_1g3  hold/func/FF          0.009146 ns (at least 0), g_port[6].key_word[23]$_DFF_P_/QN to g_port[6].key_word[35]$_DFF_P_/SI
   ermera_cls_1g3  min_period/func/SS    0.011746 ns (at least 0), u_pipe0/clk

Only the period differs from release 1.0's sign-off timing, so every setup slack is 64.1 ps lower
and hold is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - 833.3 ps (``make_signoff_2``)
     - 769.2 ps (this run)
   * - ``cls_pipe`` setup at SS
     - +28.5 ps, no miss
     - -35.6 ps, 81 endpoints miss, -836.3 ps in all
   * - ``ermera_cls`` setup at SS
     - +13.0 ps, no miss
     - -51.1 ps, 86 endpoints miss, -1,989.0 ps in all
   * - Hold at FF, partition and top
     - +9.0 ps, +9.1 ps
     - +9.0 ps, +9.1 ps

By class
--------

Each row gives the endpoints that miss (counted by the start of each endpoint's worst path in
``sta.tsv``) and the worst path of the class. The skew is the late launch clock less the early
capture clock, as timed. Its OCV share is half the spread between early and late arrival at the
launch clock pin, plus half at the capture pin, less the reconvergence credit. It is the part of
the skew that a clock without variation would not have. Cells include the launch register's
clock-to-output, and hold buffers (cells named ``hold*``) are counted apart. These parts come from
path reports of an STA session that read the run's netlists, parasitics and effective constraints
(``build/h3_measure``) and gave the run's slack on every path below.

.. list-table::
   :header-rows: 1
   :widths: 16 10 30 8 12 8 7 9

   * - Class
     - Misses
     - Worst path
     - Slack ps
     - Skew ps (OCV)
     - Cells ps
     - Wires ps
     - Hold buffers
   * - Partition: SRAM read, bank and slot select
     - 0 of 152
     - ``level[8]`` SRAM A to ``level[8].u_level.out_base[0]``
     - +278.4
     - +48.2 (22.1)
     - 393.5, SRAM 239.8
     - 5.7
     - none
   * - Partition: next-address add into the next bank
     - 0 of 160
     - ``level[7].u_level.out_base[0]`` to ``level[8]`` SRAM A ``addr_in[7]``
     - +54.5
     - +12.1 (22.4)
     - 498.4
     - 10.3
     - 3, 126.2 ps
   * - Partition: SRAM enables
     - 0 of 20
     - ``u_update.queue[0].word[72]`` to ``level[2]`` SRAM A ``ce_in``
     - +121.7
     - +20.4 (23.6)
     - 431.7
     - 62.5
     - 1, 65.4 ps
   * - Partition: action merge (worst inside)
     - 0 of 24
     - ``range_entry[25]`` to ``res_action[20]``
     - +18.0
     - +17.7 (22.6)
     - 631.1
     - 6.3
     - 1, 55.5 ps
   * - Partition: inputs, 500 ps budget
     - 42 of 385
     - ``cfg_req_valid`` to ``u_update.request_select[10]``
     - -35.6
     - +21.3 (31.3)
     - 146.6
     - 9.7
     - 2, 72.8 ps
   * - Partition: key inputs, 500 ps budget
     - (in the 42)
     - ``key_tag[3]`` to ``input_tag[3]``
     - -19.2
     - +29.8 (30.9)
     - 36.2
     - 0.4
     - 5, 177.5 ps
   * - Partition: outputs, 500 ps budget
     - 39 of 113
     - ``u_readback.response_data[53]`` to ``cfg_rsp_data[53]``
     - -18.1
     - -0.5 (0.0)
     - 203.5
     - 1.8
     - 2, 57.4 ps
   * - Top: north zone's port registers from the chip
     - 66 of 499
     - ``cfg_in_data[45]`` to ``u_decoder.port_data[45]``
     - -51.1
     - +72.3 (65.6)
     - 21.1
     - 0.5
     - 6, 223.9 ps
   * - Top: station hops north
     - 18 of 197
     - ``g_row[3].u_station.response_data[12]`` to ``u_decoder.reply_data[12]``
     - -36.7
     - +91.8 (64.0)
     - 518.5
     - 146.4
     - none
   * - Top: station hops south
     - 1 of 767
     - ``g_port[6].key_word[47]`` to ``g_row[3].u_station.key_word[47]``
     - -26.6
     - +45.4 (64.0)
     - 564.3
     - 130.9
     - none
   * - Top: north zone logic
     - 1 of 729
     - ``u_decoder.g_instance[0].wait_cycles[0]`` to ``u_decoder.cfg_in_ready``
     - -6.2
     - +66.3 (13.6)
     - 712.4
     - 3.3
     - none
   * - Top: stations to and from the partitions
     - 0 of 1,625
     - ``g_row[3].u_station.request_word[75]`` to ``u_pipe7/cfg_req_data[75]``
     - +60.3
     - +269.5 to the view's ``clk`` pin (18.9)
     - 358.2
     - 29.3
     - none
   * - Top: output ports
     - 0 of 378
     - ``u_decoder.cfg_out_data[9]`` to ``cfg_out_data[9]``
     - +24.4
     - -9.5 (0.9)
     - 152.1
     - 1.6
     - 3, 120.5 ps

Nothing inside the partition misses, so the SRAM read, the bank and slot select and the
next-address add need no change of logic for this grade. At the top every hop that misses starts
or ends at row 3. Down the spine the worst hop of each row has +133.4, +98.2, +56.2 and -26.6 ps
(rows 0 to 3), and up the spine row 2 has +17.3 ps and row 3 -36.7 ps. The hops are repeated by
``BUFx2`` cells of up to 87 ps each (``load_slew*``, ``rebuffer*``), and the response hop ends in
an ``AND4x1`` of the response merge (97.3 ps). The result hop north misses by 13.0 ps
(``g_row[3].u_station.result_word[19]`` to ``g_port[6].result_word[19]``, skew +93.5 ps with 63.7
ps of OCV), and the request hop south holds +3.5 ps. The one miss of the north zone's own logic is
17 stages deep, and its two clocks share the tree down to the north head, which gives 52.5 ps of
reconvergence credit back.

Clock insertion and OCV
-----------------------

This run puts the mean clock arrival at the port registers at 208.3 ps at SS and 120.2 ps at FF
in the partition, and at 494.7 and 302.4 ps at the top. The input budgets count from the register
nearest the mean arrival, which for the top is
``g_row[1].u_station.response_data[23]/CLK``. On the worst path its clock runs through the root
buffer, trunk buffers 0 and 1, row 1's tap, five row delay buffers, the row head, seven station
delay buffers, the station head and three tree levels, and arrives at 527.4 ps, late. The capture
clock of ``u_decoder.port_data[45]`` runs from the same root buffer through 16 north-zone delay
buffers, the north common head, five north delay buffers, the north head and two tree levels, and
arrives at 455.1 ps, early. The two share only the ``clk`` port and the root buffer, and an input
path gets no reconvergence credit (0.0 ps in the report). Taken midway between early and late,
the two registers are 6.7 ps apart, and the other 65.6 ps of the 72.3 ps of skew are the early
and late spread. The 5% derate alone gives 49 ps of it (25.1 ps on the launch clock, 24.0 ps on
the capture clock). Early and late slews and pin loads add the rest, so the early and late
arrivals at a clock pin differ by about 13% of its insertion (461.9 to 527.4 ps at the
reference). Every input of the north zone and every hop between the north zone and the stations
pays 64 to 66 ps in the same way, more than any of them misses by. On the partition's ports, with about 220 ps of insertion, the
spread takes about 31 ps. On its internal paths, where launch and capture share the first levels
of the tree, it takes about 22 ps.

Output ports are timed against a reference that is also taken late, so OCV takes almost nothing
from them (0.0 ps at the partition, 0.9 ps at the top).

Hold buffers on the input paths
-------------------------------

Hold buffers make up most of each failing input path. ``cfg_in_data[45]`` passes six (223.9 of
its 245.5 ps from the port to D), and ``key_tag[3]`` five (177.5 of 214.1 ps). The same endpoints
hold at FF with more than they need (hold from ``sta.tsv`` at FF):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup at SS
     - Hold at FF
   * - ``ermera_cls``: ``u_decoder.port_data[45]``
     - -51.1 ps
     - +58.1 ps
   * - ``ermera_cls``: ``u_decoder.port_valid``
     - -8.5 ps
     - +49.5 ps
   * - ``ermera_cls``: ``u_decoder.out_ready``
     - -25.4 ps
     - +47.7 ps
   * - ``cls_pipe``: ``u_update.request_select[10]``
     - -35.6 ps
     - +44.3 ps
   * - ``cls_pipe``: ``input_tag[3]``
     - -19.2 ps
     - +49.9 ps
   * - ``cls_pipe``: ``input_key[21]``
     - -12.3 ps
     - +50.3 ps

That is 34 to 48 ps over the 10 ps margin that the layout flow's hold repair keeps. Cells are 2.05
times as slow at SS as at FF (the run's corner check), so the excess stands for about 70 to 100
ps at SS, more than each of these paths misses by. Why repair left it was not traced.

Partition ports against their budgets
-------------------------------------

The partition's port misses are against the 500 ps station budgets derived at 833.3 ps. At the
top, where the partition is its timing view, the worst path from a station register into a
partition has +60.3 ps (``g_row[3].u_station.request_word[75]`` to ``u_pipe7/cfg_req_data[75]``),
and the worst from a partition into a station +244.1 ps (``u_pipe1/cfg_rsp_data[61]`` to
``g_row[0].u_station.response_data[61]``). The slack lies on the top's side of the split, so
budgets derived again for 769.2 ps can move part of it into the partition.

Hold at FF
----------

Hold does not depend on the period, and both levels hold with release 1.0's slack. In the partition ``cfg_req_data[76]`` reaches
``u_update.queue[2].word[76]`` through its input buffer and one gate (35.4 ps) against 14.1 ps of
skew and 8 ps of uncertainty. At the top, ``g_port[6].key_word[23]`` reaches the scan input of
``key_word[35]`` with no cell between (25.6 ps), and the gated capture clock is 36.5 ps later, of
which reconvergence gives back 33.7 ps.

Not checked
-----------

**Flat timing at 769.2 ps is not in this record.** It is run separately, and its figures are not
given here. ``make port-budgets`` was not run at 769.2 ps either, so the budgets at all eight
copies are not known.

Only the timing group ran, so power and IR at 1.3 GHz are not measured. The top times the
partitions by their views. Paths through the SRAM are estimates, since its view is typical only.
Only the worst path of each class was broken down, and an endpoint is counted under the start of
its worst path alone, so row 0's hops north do not show behind the other rows'. The shift mode
passes at both levels and was not looked at further.
