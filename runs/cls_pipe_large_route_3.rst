cls_pipe_large route 3
======================

With the read-back groups of the derivative following its columns (commit ``14b5762``), the
table gap of run ``cls_pipe_large_route_2`` and the timing ECO and route repair stages (commit
``9dc1308``), the partition was built again from synthesis to GDS and views with 8 threads, and
signed off whole with ``--record``. You can repeat it with::

   make views-cls_pipe_large signoff-cls_pipe_large SIGNOFF_FLAGS=--record

The function is unchanged: the read-back merges its groups by OR, and equivalence with the RTL,
the testbench, mutants and coverage pass in sign-off. Release 2.0's netlists stay byte for byte
(``make release-netlists``).

Read-back groups
----------------

.. list-table::
   :header-rows: 1

   * - Group
     - Release 2.0, by row
     - Derivative, by column
   * - 0
     - levels 0 to 3
     - levels 0, 1, 8 and 9 and the tables (columns 0 and 1, beside the tables)
   * - 1
     - levels 4 and 9 and the tables
     - levels 2, 3, 6 and 7 (columns 2 and 3)
   * - 2
     - levels 5 to 8
     - levels 4 and 5 (column 4)

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Synthesis
     - 8,748 cells, 2,400 flip-flops, 1,324.7 um2 of cells
   * - Placement, ideal clocks
     - setup +49.8 ps, hold +12.0 ps
   * - Clock tree, after repair
     - port registers 218.4 to 249.2 ps at SS (mean 229.3), 142.0 to 168.2 ps at FF (mean 149.7);
       all 2,450 registers 218.3 to 260.8 ps at SS
   * - Global route
     - no overflow, setup +16.0 ps
   * - Detailed route and supply ECO
     - one violation after the first, none after the supply ECO's route; 33 clock buffers moved
       next to a strap pair, 68 supply vias beside SRAM pins taken out
   * - Timing ECO, own extraction
     - routed +40.1 ps setup at SS and +11.4 ps hold at FF; 88 cells added or resized, then
       +40.1 and +11.5 ps
   * - Route repair
     - no violation left
   * - Final
     - 13,236 cells, SLVT 9.7%, 414,120 um of wire

Sign-off
--------

``SIGNOFF PASS cls_pipe_large: 27 passed`` (frozen, antenna, rebuilt, levels, goals, faults and
record not applicable; record wrote 15 figures to ``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Setup, func, SS
     - +31.0 ps, ``cfg_req_valid`` to ``u_pipe.u_update.queue[1].u_clock_gate.u_icg/ENA``
   * - Hold, func and shift, FF
     - +11.5 ps, ``u_pipe.level[5].u_level.address_walk[30]`` to ``out_walk[6]``'s scan input
   * - Output hold, FF
     - +43.4 ps, ``response_data[55]`` to ``cfg_rsp_data[55]``
   * - Port skew, SS
     - 14.4 ps over 491 port registers (at most 41.7)
   * - Slew, capacitance
     - worst 244.4 ps (at most 320), 7.4 fF
   * - Static IR drop, TT, at the workload
     - 0.150% VDD, 0.180% VSS (at most 0.5%), at a clock buffer
   * - Power, TT, at the workload
     - 59.43 mW (estimate: typical-only SRAM views)
   * - DRC deck, LVS, routing, equivalence
     - passed
   * - Mutants, coverage
     - 30 of 30 and control 20 of 20 caught; lines 184 of 184, branches 67 of 67

The clock stage's own report counts 416 port registers with a skew of 30.7 ps at SS, over the
tree builder's 25 ps bound, while sign-off's set of 491 port registers spreads 14.4 ps. The two
sets were not compared.

Worst paths
-----------

``make signoff-paths-large`` splits each sign-off run's worst paths into clocks, cells and wires
(excerpt, ps):

.. code-block:: text

   func  SS setup   +31.0  cfg_req_valid -> u_pipe.u_update.queue[1].u_clock_gate.u_icg
         launch clock 240.6, capture clock 119.5, skew -121.1; external delay 500.0; cells and wires 91.2;
         library -65.1, uncertainty -25.0
   func  FF hold    +11.5  u_pipe.level[5].u_level.address_walk[30]$_DFF_P_ -> u_pipe.level[5].u_level.out_walk[6]$_DFF_P_
         launch clock 137.3, capture clock 163.0, skew +25.7; pessimism removed -18.4; cells and wires 34.8;
         library +7.9, uncertainty +8.0

The setup path is an input of the budget's 500 ps into a queue word's clock gate, which sits at
the root of its own small tree, so its capture clock is 121 ps earlier than the input's reference.

