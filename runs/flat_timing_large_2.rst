Flat timing large 2
===================

The derivative's flat timing and port budgets were measured again as in run
``flat_timing_large_1``, on the routed top of run ``ermera_cls_large_route_3`` and the partition
of run ``cls_pipe_large_route_3`` that it holds, and the two levels' static IR drops were added
from their sign-off runs on the same layouts. The run was made at commit ``6de404e``::

   make flat-timing-large port-budgets-large BUILD=build/flat/r4 FLAT_LARGE_TOP=$PWD/build/r4/ermera_cls_large/final \
     FLAT_LARGE_PIPE=$PWD/build/r4/cls_pipe_large/final FLAT_LARGE_VIEWS=$PWD/build/r4/cls_pipe_large/final
   make ir-sum-large IR_LARGE_REPORTS=build/r4

.. list-table::
   :header-rows: 1

   * - Input
     - sha256
   * - ``ermera_cls_large/final.v``
     - ``5e7211cc166e5ce3``
   * - ``ermera_cls_large/final.spef``
     - ``d5c25beeecde7a23``
   * - ``ermera_cls_large/final.def``, as the top's sign-off read it
     - ``66dfc8ac5ac3934f``
   * - ``cls_pipe_large/final.v``
     - ``ff7e4e54b7b677f5``
   * - ``cls_pipe_large/final.spef``
     - ``b3ad4f18407e82cc``
   * - ``cls_pipe_large/final/cls_pipe_large_slow.lib``
     - ``af5ef6c7cb35be8a``
   * - ``cls_pipe_large/final/cls_pipe_large_typical.lib``
     - ``465c50896263e885``
   * - ``cls_pipe_large/final/cls_pipe_large_fast.lib``
     - ``77c802a012c622bd``

Flat timing
-----------

Every check passes in both modes at both corners, with no unannotated net and no unconstrained
endpoint.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Check
     - WNS, ps
     - Worst path
     - Run ``flat_timing_large_1``, ps
   * - func, SS
     - setup
     - +15.3
     - ``cfg_in_data[16]`` to ``u_decoder.port_data[16]``
     - +51.6
   * - func, FF
     - hold
     - +9.6
     - ``g_row[3].u_station.response_data[1]`` to ``g_row[3].u_station.key_word[4]/SI``
     - +8.1
   * - shift, SS
     - setup
     - +237.3
     - ``rst_n`` to ``u_reset_sync.first_stage_n``
     - +243.8
   * - shift, FF
     - hold
     - +9.6
     - as in func, FF
     - +8.1

The worst setup path is now a configuration input of the top, not a path of the partition. It
starts at the 455 ps input budget and has 242.0 ps of cells, of which 207.2 ps are hold buffers.
The copies' own worst setup is +127.5 ps and their worst hold +11.5 ps, the same in all eight.

.. code-block:: text

   func slow: 176 SRAM clock gates, enable setup slack 179.7 ps at u_pipe1/u_pipe.level[1].u_level.u_sram_a.u_clock_gate.u_icg, SRAM inputs 145.3 ps at u_pipe1/u_pipe.level[4].u_level.u_sram_b.u_macro, SRAM clocks -11.7 to 14.7 ps from their copy's register mean
   func fast: 176 SRAM clock gates, enable hold slack 114.4 ps at u_pipe0/u_pipe.level[8].u_level.u_sram_b.u_clock_gate.u_icg, SRAM inputs 22.4 ps at u_pipe7/u_pipe.level[9].u_level.u_sram_a.u_macro, SRAM clocks -8.0 to 23.6 ps from their copy's register mean
   shift slow: scan_en freed, setup slack 3169.2 ps at u_pipe7/spare_strip_1_flop_0/SE, 22339 of 22339 scan enable pins timed
   shift fast: scan_en freed, hold slack 46.6 ps at u_reset_sync.sync_rst_n$_DFF_P_/SE, 22339 of 22339 scan enable pins timed

Port budgets
------------

Every budget holds at every copy in both modes, with the same margins in both.

.. list-table:: Worst margin over the eight copies
   :header-rows: 1

   * - Budget
     - Margin
     - Where
   * - Input, max 500 ps, SS
     - +17.0 ps
     - ``u_pipe7/cfg_req_data[71]``
   * - Input, min 30 ps, FF
     - +6.0 ps
     - ``u_pipe5/key_tag[3]``
   * - Output, max 400 ps, SS
     - +73.1 ps
     - ``u_pipe1/cfg_rsp_data[49]``
   * - Output, min -40 ps, FF
     - +47.6 ps
     - ``u_pipe1/res_action[16]``
   * - Load, 25 fF
     - +6.9 fF
     - ``u_pipe5/scan_out[0]``
   * - Input transition, SS (97.5 ps)
     - +36.6 ps
     - ``u_pipe0/cfg_req_data[5]``
   * - Input transition, TT (61.2 ps)
     - +23.5 ps
     - ``u_pipe0/cfg_req_data[5]``
   * - Input transition, FF (42.5 ps)
     - +16.4 ps
     - ``u_pipe0/cfg_req_data[5]``

The late input budget is tightest on the configuration request bus of the row farthest from the
north zone, +36.4 ps at ``u_pipe6`` and +17.0 ps at ``u_pipe7``.

IR sum
------

Both rails add to well under 3%. The partition's report is that of its sign-off run on the same
partition, which passed, and the ``ir`` check passed at both levels.

.. code-block:: text

   ir_sum: ok   VDD: cls_pipe_large 0.1500% (1.05 mV at clkbuf_5_12__f_clk (216.486, 166.59), pass) + ermera_cls_large 0.7339% (5.14 mV at clkbuf_1_1__f_clk_stations_1 (304.884, 594.81), pass) = 0.8839% (at most 3)
   ir_sum: ok   VSS: cls_pipe_large 0.1804% (1.26 mV at clkbuf_5_12__f_clk (216.486, 166.86), pass) + ermera_cls_large 0.6233% (4.36 mV at clkbuf_1_1__f_clk_stations_1 (304.884, 595.08), pass) = 0.8037% (at most 3)

Not checked
-----------

The top's sign-off run on this layout gave ``SIGNOFF FAIL`` on its ``levels`` check. The IR sum
reads only the ``ir`` check and the power period of each report, so it does not depend on that
check.
