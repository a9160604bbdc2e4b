Make signoff 4
==============

``make signoff SIGNOFF_FLAGS=--record`` was run in a fresh clone of commit ``472f38c``, with an
empty build folder, an empty ``HOME`` and a copy of the locked files beside the clone from the
start. It took 71 minutes. All four configurations gave ``SIGNOFF PASS``, each with its lock
check passing, and every own check passed. Since run ``make_signoff_3`` the commits added the
worst-path split (``scripts/path_split.py``) and corrected the clock stage's count of the top's
port registers. No design, constraint or layout script changed.

.. code-block:: text

   SIGNOFF PASS cls_pipe: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS ermera_cls: 30 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF PASS cls_pipe_1g3: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS ermera_cls_1g3: 30 passed; not applicable: frozen, antenna, faults, record
   paths: PASS every report read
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

The record check was not applicable, since the run recorded its figures. The recorded figures
equal those of ``make_signoff_3`` to the last digit, so ``runs/signoff.csv`` did not change. The
layouts are the same as well: the partition's DEF, netlist and SPEF have the sha256
``418cbf928782``, ``c0f4383c4e81`` and ``57f7d71f2220``, and the top's ``51b253b16a74``,
``7134b0ebe45d`` and ``aa816f848c2e``, those of runs ``cls_pipe_route_2`` and
``ermera_cls_route_7``. Sign-off's rebuilt check found the hand-off views equal to the committed
ones in all four configurations, so release 1.1's views stand for this commit too.

The bus plan and the integration tables that the run wrote named older runs (the bus plan
``ermera_cls_route_6``, whose DEF it was not). Commit ``17a79a5`` names ``ermera_cls_route_7`` and
``make_signoff_4``, and both were written again in the same checkout from the same build. Their
figures did not change, but for the clock stage's count in the integration notes' clock table.
That line now counts the port registers within four cells of a key, result or configuration port:
868 after the balancing and 803 after repair, which puts more than four buffers in front of some.
It counted the 67 configuration registers before.

Figures
-------

The figures are those of ``make_signoff_3``.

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

Flat timing gave setup +81.3 and +17.2 ps at SS and hold +3.8 ps at FF at both grades, and the
shift mode +337.0 and +272.9 ps of setup. The IR sums are 1.17% and 1.24% at 1.2 GHz power and
1.25% and 1.33% at 1.3 GHz.

Worst paths
-----------

From ``build/paths/signoff_paths.txt`` (``make signoff-paths``) and the flat summaries, in ps.
Each clock is the register's clock arrival with the derates, counted from its edge, and the skew
is the capture clock less the launch clock. An input path's launch is the budgets' reference
register. Sign-off's reports show no input pins, so each cell's delay there includes the wire in
front of it, and the flat reports split them.

.. list-table::
   :header-rows: 1

   * - Run and check
     - Start and end
     - Slack
     - Launch, capture, skew
     - Cells and wires
   * - ``cls_pipe``, setup SS
     - ``cfg_req_valid`` to the gating check of ``u_update.queue[2].u_clock_gate.u_icg``
     - +101.9 (+37.8 at 1g3)
     - 182.9, 79.0, -103.9
     - 67.6 with wires, no hold buffers, 470.0 of input delay
   * - ``cls_pipe``, hold FF
     - ``res_action[10]`` to ``u_update.queue[2].word[62]/SI``
     - +4.4
     - 98.0, 111.3, +13.3 (4.2 of pessimism removed)
     - 29.5 with wires
   * - ``ermera_cls``, setup SS
     - ``cfg_in_data[32]`` to ``u_decoder.port_data[32]``
     - +80.7 (+16.6 at 1g3)
     - 445.7, 378.4, -67.3
     - 183.0 with wires, of which 150.9 in hold buffers, 455.0 of input delay
   * - ``ermera_cls``, hold FF
     - ``g_row[3].u_station.response_data[4]`` to ``g_row[3].u_station.result_word[8]/SI``
     - +8.7
     - 279.6, 322.9, +43.3 (36.4 of pessimism removed)
     - 27.3 with wires
   * - Flat, setup SS
     - ``cfg_in_data[32]`` to ``u_decoder.port_data[32]``
     - +81.3 (+17.2 at 1g3)
     - 446.3, 380.9, -65.4
     - cells 184.2 (hold buffers 152.0), wires 0.4
   * - Flat, hold FF
     - ``u_pipe4/res_action[10]`` to ``u_pipe4/u_update.queue[2].word[62]/SI``
     - +3.8
     - 254.6, 291.3, +36.7 (26.6 of pessimism removed)
     - cells 29.8, wires 0.1

The top's worst setup path at SS carries three hold buffers, which the flow put on the
configuration inputs for hold at FF against their least input delay of 0 ps. They take 152 ps at
SS, and the FF corner's worst setup path (``cfg_in_data[57]``) carries 63.8 ps of them. Paths through the SRAMs, power and IR rest on the SRAM's typical-only
view, so they are estimates.
