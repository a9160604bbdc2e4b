make signoff 3
==============

``make signoff SIGNOFF_FLAGS=--record`` was run in a fresh clone of commit ``94964e4``, with an
empty build folder. It took 71 minutes. It built both levels to GDS at the 1.3 GHz constraints
and ran the whole sign-off of all four configurations, one after the other, and then the own
checks at both grades. All four gave ``SIGNOFF PASS``, and every own check passed up to the last
step, the integration tables. The timer session of their generator stopped on a spare gate's open
output (``invalid command name "NULL"``), which commit ``2d1e74f`` mends. In the same checkout,
brought to commit ``d695dff``, ``make integration-tables`` then passed.

.. code-block:: text

   SIGNOFF PASS cls_pipe: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   SIGNOFF PASS ermera_cls: 29 passed; not applicable: lock, frozen, antenna, faults, record
   SIGNOFF PASS cls_pipe_1g3: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS ermera_cls_1g3: 30 passed; not applicable: frozen, antenna, faults, record
   SCAN SHIFT PASS: 8 chains
   SCAN SHIFT PASS: 72 chains
   cell count: ok SLVT 7.7% of cls_pipe's final cells, at most 25%
   cell count: ok SLVT 20.9% of ermera_cls's final cells, at most 25%
   check_top_floorplan: 0 failures
   ir_sum: both rails within the limit at 1g2
   ir_sum: both rails within the limit at 1g3
   flat: PASS at 1g2 (833.3 ps)
   flat: PASS at 1g3 (769.2 ps)
   budgets: PASS at 1g2 (833.3 ps)
   budgets: PASS at 1g3 (769.2 ps)
   netlist latency: PASS, every instance 27 cycles in RTL and netlist at 0.8333 ns
   netlist latency: PASS, every instance 27 cycles in RTL and netlist at 0.7692 ns
   bench: 10 passed, 0 failed at 0.8333 ns
   bench: 10 passed, 0 failed at 0.7692 ns
   bus_plan: wrote doc/bus_plan.rst
   handoff: views of both levels at 1g2 1g3 in .../build/handoff

The lock check of the two 1.2 GHz runs was not applicable, because the clone had no copy of the
locked files beside it when they started. One was put there before the 1.3 GHz runs, whose lock
check passed, and the release runs check it at every configuration. The record check was not
applicable, since the run recorded its figures. ``runs/signoff.csv`` was committed from it
(``d695dff``).

The layouts equal those of runs ``cls_pipe_route_2`` and ``ermera_cls_route_7``: the partition's
DEF, netlist and SPEF have the sha256 ``418cbf928782``, ``c0f4383c4e81`` and ``57f7d71f2220``, and
the top's ``51b253b16a74``, ``7134b0ebe45d`` and ``aa816f848c2e``. The hand-off views that the
run built equal the committed ones (sign-off's rebuilt check of each configuration).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cls_pipe``
     - ``ermera_cls``
     - ``cls_pipe_1g3``
     - ``ermera_cls_1g3``
   * - Setup at SS
     - +101.9 ps
     - +80.7 ps
     - +37.8 ps
     - +16.6 ps
   * - Hold at FF
     - +4.4 ps
     - +8.7 ps
     - +4.4 ps
     - +8.7 ps
   * - Port register skew
     - 8.1 ps
     - 35.3 ps
     - 8.1 ps
     - 35.3 ps
   * - Power
     - 122.6 mW
     - 992.4 mW
     - 128.9 mW
     - 1,043.8 mW
   * - IR drop, VDD and VSS
     - 0.435%, 0.424%
     - 0.733%, 0.820%
     - 0.457%, 0.445%
     - 0.792%, 0.882%
   * - DRC windows, result
     - 66 of 330, clean
     - 628 of 3,136, clean
     - 66 of 330, clean
     - 628 of 3,136, clean

The IR sums are 1.17% (VDD) and 1.24% (VSS) at 1.2 GHz power and 1.25% and 1.33% at 1.3 GHz,
against 3%.

Worst paths
-----------

The worst functional paths of each configuration, from sign-off's reports at SS (setup) and FF
(hold). The clock figures are each register's clock arrival with the derates, counted from the
edge, and the skew is the capture clock less the launch clock. The setup paths start at an input
port, whose launch is the reference register of the port budgets.

.. list-table::
   :header-rows: 1

   * - Configuration, check
     - Start and end
     - Slack
     - Launch and capture clock, skew
     - Cells, wires
   * - ``cls_pipe`` and ``_1g3``, setup
     - ``cfg_req_valid`` (470 ps input delay) to the gating check of
       ``u_update.queue[2].u_clock_gate.u_icg``
     - +101.9 and +37.8 ps
     - 182.9 and 79.0 ps, -103.9 ps (the gate stands early in the tree)
     - 55.1 ps, 12.5 ps
   * - ``cls_pipe`` and ``_1g3``, hold
     - ``res_action[10]`` to ``u_update.queue[2].word[62]/SI`` (scan path)
     - +4.4 ps
     - 98.0 and 111.3 ps, +13.3 ps
     - 29.4 ps, 0.1 ps
   * - ``ermera_cls`` and ``_1g3``, setup
     - ``cfg_in_data[32]`` (455 ps input delay) to ``u_decoder.port_data[32]``
     - +80.7 and +16.6 ps
     - 445.7 and 378.4 ps, -67.3 ps (derates on unshared insertion)
     - 181.2 ps (input buffer and hold buffers), 1.8 ps
   * - ``ermera_cls`` and ``_1g3``, hold
     - ``g_row[3].u_station.response_data[4]`` to ``g_row[3].u_station.result_word[8]/SI``
     - +8.7 ps
     - 279.6 and 322.9 ps, +43.3 ps
     - 26.7 ps, 0.6 ps

Flat timing of both levels gave setup +81.3 ps (1.2 GHz) and +17.2 ps (1.3 GHz) at SS, on
``cfg_in_data[32]`` into its port register, and hold +3.8 ps at FF at both, on the partition's scan
path ``u_pipe4/res_action[10]`` to ``u_pipe4/u_update.queue[2].word[62]/SI``. The shift mode gave
+337.0 and +272.9 ps of setup on ``rst_n`` into its synchronizer and the same hold. The port budgets'
worst margins were +28.9 ps (input max, ``u_pipe7/cfg_req_data[60]``), +12.2 ps (input min,
``u_pipe6/key_tag[0]``), +94.8 ps (output max, ``u_pipe1/cfg_rsp_data[58]``), +32.9 ps (output
min, ``u_pipe2/res_tag[6]``) and +2.9 fF (load, ``u_pipe1/scan_out[3]``), equal at both grades
within 0.1 ps.

The cell and wire split was read from the reports' pin lines, outside the repository. Paths
through the SRAMs, power and IR rest on the SRAM's typical-only view, so they are estimates.
