Make signoff 5
==============

``make signoff SIGNOFF_FLAGS=--record`` was run again in a fresh clone of commit ``f22a10d``, set up
as for run ``make_signoff_4`` (empty build folder and ``HOME``, the locked files beside the clone).
Since then the flat shift sessions time ``scan_en`` (run ``flat_timing_5``), and the bus plan and
the integration tables name their runs. It took 71 minutes, and everything passed.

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
   shift slow: scan_en freed, setup slack 4031.6 ps at u_pipe6/level[2].u_level.address_walk[21]$_DFF_P_/SE, 19535 of 19535 scan enable pins timed
   shift fast: scan_en freed, hold slack 75.6 ps at g_row[0].u_station.credit[0]$_SDFF_PP0_/SE, 19535 of 19535 scan enable pins timed
   budgets: PASS at 1g2 (833.3 ps)
   budgets: PASS at 1g3 (769.2 ps)
   netlist latency: PASS, every instance 27 cycles in RTL and netlist at 0.8333 ns
   netlist latency: PASS, every instance 27 cycles in RTL and netlist at 0.7692 ns
   bench: 10 passed, 0 failed at 0.8333 ns
   bench: 10 passed, 0 failed at 0.7692 ns
   handoff: views of both levels at 1g2 1g3 in .../build/handoff

Each lock check passed. The layouts have the sha256 of ``make_signoff_3`` and ``make_signoff_4``
(partition DEF ``418cbf928782``, top DEF ``51b253b16a74``), the rebuilt checks found the views
equal to the committed ones, and the recorded figures left ``runs/signoff.csv`` unchanged, so the
figures and worst paths of ``make_signoff_4`` stand. The integration tables and the bus plan that
it wrote differ from the committed ones only in the commit named in their first line, and were
not committed again.
