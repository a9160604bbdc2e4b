Power measure 1
===============

Release 1.2 was measured before any change for release 2.0. The measurement reads the four
release 1.2 sign-off runs of ``make_signoff_7`` (commit ``d955c58``), the partition and the top at
1.2 GHz and 1.3 GHz, and splits each run's power by group, unit and cell class, with each SRAM's
enable rate in the workload. You can repeat it from the build of that run:

.. code-block:: text

   make power-breakdown POWER_BUILD=/var/cache/ermera/s8/ms7/build POWER_SUFFIX=_eco1

The target runs ``scripts/power_breakdown.py`` on ``signoff_cls_pipe_eco1``,
``signoff_cls_pipe_eco1_1g3``, ``signoff_ermera_cls_eco1`` and ``signoff_ermera_cls_eco1_1g3`` and
writes the full tables into ``build/power``. Without the two variables it reads the runs that
``make signoff`` writes into ``build``, which serves release 2.0. The script holds every sum to the
report's figures within 0.5%. Its cell classes also give sign-off's clock, sequential and
combinational groups to the microwatt at both levels and grades, so the class rules below are those of the
power check.

Every SRAM figure rests on the SRAM's typical-only view, which charges 1.345 pJ on every clock
edge with no condition on the enable. The 2 mW per SRAM is a figure of the limits
(``power.macro_mw``), not a measurement. The SRAM figures are therefore estimates, and so is every
total that contains them.

Workload
--------

The power workload of every run is the testbench run ``+test=workload +seed=1`` over the whole
run, from reset through the building of the tries, the measuring window and the read-back of every
instance. The length that sign-off reports is exactly the bench's 40,208 cycles at the simulated
period, so no part of the run is left out. Both grades run the same cycles. The duty of every pin
in the two partition activity files agrees within 0.005 percentage points, and every transition density scales by
the ratio of the two periods (1.0832).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 GHz
     - 1.3 GHz
   * - Bench arguments
     - ``+test=workload +seed=1 +period_ns=0.8333``
     - ``+test=workload +seed=1 +period_ns=0.7692``
   * - Simulated period, signed-off period
     - 0.833 ns, 0.8333 ns
     - 0.769 ns, 0.7692 ns
   * - Length
     - 33,493.264 ns, 40,208 cycles
     - 30,919.952 ns, 40,208 cycles
   * - Bench result
     - 127,174 results, 505 responses, 0 mismatches
     - the same
   * - Annotated pins, partition
     - 38,072 (100%), 38,496 activity entries
     - the same
   * - Annotated pins, top
     - 47,179 (100%), 48,480 activity entries
     - the same

Over the whole run, ``key_valid`` of the partition is high in 39.4% of cycles, because the
building of the tries and the read-back carry no keys. The simulator rounds the period to the
picosecond, so the power runs 0.04% (1.2 GHz) and 0.03% (1.3 GHz) faster than the signed-off
clock, within the 1% that sign-off allows.

Partition
---------

Of the partition's 122.559 mW at 1.2 GHz, the 22 SRAMs take 118.079 mW. Their clock pins draw
71.044 mW (3.229 mW each, 1.345 pJ on each of 2.4 G edges a second), the limits add 44.000 mW, and
the rest of the SRAM cells, nearly all of it leakage (0.129 mW each), draws 3.034 mW. The logic,
clock tree included, draws 4.480 mW.

.. list-table:: Partition by group and kind, mW
   :header-rows: 1

   * - Part
     - 1.2 GHz
     - 1.3 GHz
   * - Clock network
     - 1.686
     - 1.826
   * - Sequential
     - 2.250
     - 2.437
   * - Combinational
     - 0.544
     - 0.589
   * - Macro
     - 118.079
     - 124.008
   * - Macro: SRAM clock pins
     - 71.044
     - 76.957
   * - Macro: rest of the SRAM cells
     - 3.034
     - 3.051
   * - Macro: SRAM adder of the limits (22 x 2 mW)
     - 44.000
     - 44.000
   * - Internal
     - 73.999
     - 80.158
   * - Switching
     - 1.710
     - 1.852
   * - Leakage
     - 2.850
     - 2.850
   * - Total
     - 122.559
     - 128.860

The units are summed by hierarchical name. The SRAMs of each level are in the level table below.
Buffers that placement and repair added (``hold*``, ``rebuffer*``, ``input*``, ``output*``,
``load_slew*``, ``remap*``) are counted as a unit of their own, not with the unit they serve, and so
are the gates of the partition's own module.

.. list-table:: Partition by unit, mW
   :header-rows: 1

   * - Unit
     - Cells
     - 1.2 GHz
     - 1.3 GHz
   * - SRAMs of the ten levels (cells)
     - 20
     - 67.338
     - 72.727
   * - Logic of the ten levels
     - 3,984
     - 2.088
     - 2.262
   * - Range action table (SRAM cell)
     - 1
     - 3.373
     - 3.643
   * - Exact action table (SRAM cell)
     - 1
     - 3.368
     - 3.638
   * - Key input registers
     - 53
     - 0.102
     - 0.110
   * - Root register
     - 9
     - 0.012
     - 0.013
   * - Action stage registers (P21)
     - 21
     - 0.034
     - 0.036
   * - Entry stage registers (P22)
     - 83
     - 0.141
     - 0.153
   * - Result registers (P23)
     - 39
     - 0.073
     - 0.079
   * - Port defaults
     - 200
     - 0.004
     - 0.004
   * - Update sequencer (``u_update``)
     - 331
     - 0.043
     - 0.047
   * - Read-back (``u_readback``)
     - 290
     - 0.010
     - 0.011
   * - Clock buffers of the SRAMs (``clkbuf_sram_*``)
     - 22
     - 0.505
     - 0.547
   * - Register clock tree
     - 103
     - 1.174
     - 1.271
   * - Spare cells
     - 224
     - 0.043
     - 0.046
   * - Buffers of placement and repair
     - 2,094
     - 0.157
     - 0.169
   * - Gates of the partition's own module, and its reset register
     - 1,591
     - 0.094
     - 0.102
   * - SRAM adder of the limits
     -
     - 44.000
     - 44.000
   * - Total (57,197 fill and tap cells draw nothing)
     - 66,263
     - 122.559
     - 128.860

The cell classes go by cell type and name. Clock gates are ICG cells, clock buffers are named
``clkbuf_*``, ``clknet*`` or ``clk_*``, flip-flops are the DFF and SDF cells, and hold buffers are
named ``hold*`` or are HB cells. Spares (``spare_*``) are counted apart, their 28 flip-flops
included, and so are the 14 spare gates that ECO 1 put to use in the merge.

.. list-table:: Partition by cell class, mW
   :header-rows: 1

   * - Class
     - Cells
     - 1.2 GHz
     - 1.3 GHz
   * - SRAMs, without the adder
     - 22
     - 74.079
     - 80.008
   * - Clock buffers
     - 125
     - 1.679
     - 1.818
   * - Clock gates
     - 17
     - 0.007
     - 0.008
   * - Flip-flops
     - 2,066
     - 2.209
     - 2.393
   * - Hold buffers
     - 459
     - 0.021
     - 0.022
   * - Other logic
     - 6,153
     - 0.521
     - 0.564
   * - Spare cells
     - 224
     - 0.043
     - 0.046
   * - SRAM adder of the limits
     -
     - 44.000
     - 44.000
   * - Total (57,197 fill and tap cells draw nothing)
     - 66,263
     - 122.559
     - 128.860

SRAM enable rates
-----------------

The enable rate is the share of cycles in which the SRAM's ``ce_in`` is high, read from the duty in
the activity of the partition's run. It is the same at both grades. Every SRAM's ``clk`` pin pulses
in 100.0% of cycles at both grades, so every SRAM draws its full clock energy whether it is enabled
or not. The two enables of a level add to at most 39.3%, below the 39.4% of cycles that carry a
key, and they fall with depth as walks end. The SRAM columns give the cell power without the
adder.

.. list-table:: Enable rates and power of each level
   :header-rows: 1

   * - Level
     - SRAM A enabled
     - SRAM B enabled
     - Sum of A and B
     - SRAMs, 1.2 GHz mW
     - Logic, 1.2 GHz mW
     - SRAMs, 1.3 GHz mW
     - Logic, 1.3 GHz mW
   * - 0
     - 18.1%
     - 21.2%
     - 39.3%
     - 6.739
     - 0.270
     - 7.278
     - 0.292
   * - 1
     - 18.0%
     - 19.2%
     - 37.2%
     - 6.742
     - 0.269
     - 7.281
     - 0.291
   * - 2
     - 11.8%
     - 20.9%
     - 32.7%
     - 6.739
     - 0.259
     - 7.278
     - 0.281
   * - 3
     - 20.6%
     - 10.5%
     - 31.1%
     - 6.734
     - 0.230
     - 7.273
     - 0.249
   * - 4
     - 14.9%
     - 12.1%
     - 27.0%
     - 6.735
     - 0.219
     - 7.274
     - 0.237
   * - 5
     - 11.1%
     - 6.7%
     - 17.8%
     - 6.731
     - 0.199
     - 7.270
     - 0.216
   * - 6
     - 6.5%
     - 10.6%
     - 17.1%
     - 6.731
     - 0.189
     - 7.270
     - 0.205
   * - 7
     - 10.3%
     - 6.3%
     - 16.6%
     - 6.730
     - 0.173
     - 7.269
     - 0.188
   * - 8
     - 6.2%
     - 9.9%
     - 16.1%
     - 6.728
     - 0.151
     - 7.267
     - 0.164
   * - 9
     - 9.0%
     - 6.5%
     - 15.5%
     - 6.728
     - 0.129
     - 7.267
     - 0.140
   * - Range table
     - 15.1%
     -
     -
     - 3.373
     -
     - 3.643
     -
   * - Exact table
     - 14.7%
     -
     -
     - 3.368
     -
     - 3.638
     -

The 22 enables add to 2.80 SRAM cycles in each cycle. If each SRAM were clocked only in its
enabled cycles, on the same view, its clock pins would draw about 9.05 mW at 1.2 GHz and 9.80 mW at
1.3 GHz instead of 71.04 and 76.96 mW. That is about 62.0 and 67.2 mW less, before the gates' own
power. This is an estimate from the enable rates of this run, not a result of release 2.0.

Top
---

The top's own logic draws 12.043 mW at 1.2 GHz and 13.038 mW at 1.3 GHz. Its largest unit is the
set of buffers that placement and repair added. The north zone and the row stations follow.

.. list-table:: Top by unit, mW
   :header-rows: 1

   * - Unit
     - Cells
     - 1.2 GHz
     - 1.3 GHz
   * - Row stations, rows 0 to 3
     - 1,584
     - 0.579, 0.597, 0.601, 0.680 (2.457)
     - 0.627, 0.647, 0.651, 0.736 (2.661)
   * - North zone: key and result port registers
     - 744
     - 1.220
     - 1.321
   * - North zone: configuration decoder
     - 678
     - 0.625
     - 0.677
   * - North zone: reset synchronizer
     - 3
     - 0.006
     - 0.006
   * - North zone: clock tree
     - 79
     - 0.785
     - 0.851
   * - Clock trunk (root, trunk, taps, rows, stubs)
     - 35
     - 0.389
     - 0.421
   * - Clock trees of the row stations
     - 116
     - 1.275
     - 1.381
   * - Other clock buffers
     - 34
     - 0.157
     - 0.170
   * - Buffers of placement and repair
     - 9,977
     - 4.729
     - 5.118
   * - Gates of the top's own module
     - 3,566
     - 0.382
     - 0.413
   * - Spare cells
     - 96
     - 0.018
     - 0.019
   * - Own logic
     - 16,912
     - 12.043
     - 13.038
   * - Partitions as counted (8 copies)
     -
     - 980.472
     - 1,030.880
   * - Block
     -
     - 992.515
     - 1,043.918

By class, the top's own logic is 2.606 mW of clock buffers, 0.021 mW of clock gates, 4.287 mW of
flip-flops, 0.464 mW of hold buffers and 4.647 mW of other logic at 1.2 GHz (2.823, 0.022, 4.643,
0.503 and 5.028 mW at 1.3 GHz). Of its 1,955 hold buffers, 152 are HB cells under other names, 150
of them input port buffers.

How the top counts the partitions
---------------------------------

The top's per-instance table lists ``u_pipe0`` to ``u_pipe7`` as cells of ``cls_pipe`` with 0 W.
Sign-off adds each copy's power to the macro group from the partition's own run, which its levels
check names (``build/signoff_cls_pipe_eco1/report.json`` at 1.2 GHz and
``build/signoff_cls_pipe_eco1_1g3/report.json`` at 1.3 GHz), and the power check notes "each
cls_pipe counts with the 122.6 mW of its own run". The top's macro group is exactly eight times the
partition's total, 8 x 122.559 = 980.472 mW and 8 x 128.860 = 1,030.880 mW.

The partition's run simulates the top's testbench and takes its activity from one copy, the bench
instance ``dut.u_pipe0`` of the partition's design file. The other seven copies therefore count
with ``u_pipe0``'s power, not with their own activity. Their workloads are close to it. Their pins
carry 21.5 to 22.0 transitions a cycle in the top's activity, against 21.8 at ``u_pipe0``, and
their ``key_valid`` is high in 39.37% to 39.83% of cycles. A saving in the partition counts eight
times in the block. The breakdown of the top fails when the partition run given to it does not
give the power that the top counted.

Against the plan
----------------

The plan's split agrees with the measurement. The logic of the partition is a little above it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Measured, 1.2 GHz
     - Measured, 1.3 GHz
   * - Partition total
     - 122.6 and 128.9 mW
     - 122.559 mW
     - 128.860 mW
   * - SRAMs in the partition
     - about 118 mW
     - 118.079 mW
     - 124.008 mW
   * - Clock energy of each SRAM
     - about 3.2 mW at 1.2 GHz
     - 3.229 mW
     - 3.498 mW
   * - SRAM adder of the limits
     - 2 mW each
     - 44.000 mW for 22
     - 44.000 mW
   * - Logic of the partition, clock tree included
     - about 4.4 mW
     - 4.480 mW
     - 4.852 mW
   * - Top's own logic
     - 12.0 and 13.0 mW
     - 12.043 mW
     - 13.038 mW
   * - Block
     - 992.5 and 1,043.9 mW
     - 992.515 mW
     - 1,043.918 mW

The plan also holds that every SRAM is clocked every cycle while a level enables at most one of
its two, and none once the walk has ended. The clock pin rates (100% for all 22) and the enable
rates above are consistent with it. The plan does not mention that 2.84 mW of the SRAMs' own power is
leakage, which gating does not reduce.

Open
----

- The SRAM figures and every total that holds them are estimates on the typical-only view.
  A compiled SRAM's view would charge a disabled edge less than an enabled one, so the same
  gates would save less there.
- The activity comes from a simulation without cell delays, so glitch power is left out, and the
  power is at TT alone, as sign-off computes it.
- Buffers that placement and repair added are not assigned to the unit they serve. At the top
  they are the largest unit, 4.729 mW at 1.2 GHz.
- The A and B columns give each SRAM's own rate. Whether the two SRAMs of a level are ever enabled
  in the same cycle was not checked, since the activity gives only each pin's duty.
