Make signoff 11
===============

``make signoff SIGNOFF_FLAGS=--record`` on the repaired tops: a fresh clone of commit ``50b541b``
under ``/var/cache``, with an empty build folder, an empty ``HOME``, the locked files beside the
clone and a plain ``PATH``. Release 2.1's four configurations ran first, then the derivative's two.

.. code-block:: text

   SIGNOFF PASS cls_pipe: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS cls_pipe_1g3: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS ermera_cls: 30 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF PASS ermera_cls_1g3: 30 passed; not applicable: frozen, antenna, faults, record
   signoff: every own check passed
   SIGNOFF PASS cls_pipe_large: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS ermera_cls_large: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff-large: both levels and every own check passed
   signoff: every level and every own check passed
   make signoff rc=0 in 10736 s at 50b541b

With ``--record`` the record check writes the run's figures into ``runs/signoff.csv`` and judges
nothing, so it stands as not applicable here; the release runs judge it (run ``release_5``).

Release 2.1
-----------

The partition came out with release 2.0's DEF, netlist and SPEF (``9d5178ca1302``,
``43835ae673d2``, ``a5491d4e583e``) and its figures: setup +92.7 and +28.6 ps, hold +4.8 ps,
60.189 and 61.299 mW. The top came out with the layout of run ``ermera_cls_route_9`` (DEF
``543f7dfbf0b0``, netlist ``920b2b117364``, SPEF ``82be7d083338``).

.. list-table::
   :header-rows: 1

   * - ``ermera_cls``
     - 1.2 GHz grade
     - 1.3 GHz grade
   * - Setup at SS, func
     - +68.5 ps, ``cfg_in_data[4]`` to its port register
     - +4.4 ps, the same path
   * - Hold at FF
     - +9.0 ps, a scan path between two port data registers of the decoder
     - +9.0 ps
   * - Shift, setup and hold
     - +314.5 ps, +9.0 ps
     - +250.4 ps, +9.0 ps
   * - Port register skew at SS, TT, FF (868 registers)
     - 17.5, 24.1, 28.1 ps (at most 41.7)
     - the same (at most 38.5)
   * - Clock insertion, mean at the port registers
     - 432.0, 330.6, 275.6 ps
     - the same
   * - Static IR drop, VDD and VSS
     - 0.619%, 0.608%
     - 0.667%, 0.653%
   * - Power at the workload, TT
     - 493.3 mW, of which the partitions 481.5 mW
     - 503.2 mW, of which 490.4 mW
   * - Cells
     - 17,476 final, 6,443 synthesized
     - the same layout

Own checks of release 2.1, all passed:

.. code-block:: text

   cell count: ok SLVT 9.4% of cls_pipe's final cells, at most 25%
   cell count: ok SLVT 17.4% of ermera_cls's final cells, at most 25%
   ir_sum: ok   VDD: cls_pipe 0.4454% + ermera_cls 0.6186% = 1.0640% (at most 3)
   ir_sum: ok   VSS: cls_pipe 0.3739% + ermera_cls 0.6079% = 0.9817% (at most 3)
   ir_sum: ok   VDD: cls_pipe 0.4824% + ermera_cls 0.6671% = 1.1496% (at most 3)   [1g3]
   ir_sum: ok   VSS: cls_pipe 0.4049% + ermera_cls 0.6534% = 1.0583% (at most 3)   [1g3]
   flat: 1g2 func slow setup WNS 68.2 ps   func fast hold WNS 9.3 ps   shift 312.9 ps, 9.3 ps
   flat: 1g3 func slow setup WNS 4.1 ps    func fast hold WNS 9.3 ps   shift 248.8 ps, 9.3 ps
   flat: 1g2 func slow 176 SRAM clock gates, enable setup slack 221.4 ps, SRAM clocks -21.53 to 9.57 ps
   budgets: func input max worst 52.2, input min 9.7, output max 67.7, output min 41.4, load 2.9
   netlist latency: PASS, every instance 27 cycles in RTL and netlist (both grades)
   bench-fourstate: fourstate-check: PASS, 18 control outputs known at each of 4292 edges from edge 6 to 4297
   bench-ports: PASS   bench-gates: PASS   bench-enables: PASS   vectors-check: PASS
   check pin order: PASS, 256 pins in the order, layers and places of the table

The scan shift ran through all 72 chains of the placed netlists with no wrong bit, and the
hand-off views of both levels were built and read back, the new stand-alone read-back of every
constraint view among them. The integration tables, the bus plan and the manifest that this run
wrote are committed at ``4ad40d7``.

Derivative
----------

The partition came out with the DEF, netlist and SPEF of run ``cls_pipe_large_route_3``
(``4d77d0a46824``, ``ff7e4e54b7b6``, ``b3ad4f18407e``) and its recorded figures, which the record
left unchanged. The top came out with the layout of run ``ermera_cls_large_route_4``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cls_pipe_large``
     - ``ermera_cls_large``
   * - Setup at SS, func
     - +31.0 ps
     - +33.4 ps, row 3's ``result_word[22]`` to ``g_port[6].result_word[22]``
   * - Hold at FF
     - +11.5 ps
     - +10.0 ps, a scan path between two result port registers
   * - Shift, setup and hold
     - +3.72 ns, +11.5 ps
     - +234.8 ps, +10.0 ps
   * - Port register skew at SS, TT, FF
     - 14.4, 13.2, 13.1 ps (491 registers)
     - 22.9, 21.3, 25.1 ps (868 registers), at most 41.7
   * - Static IR drop, VDD and VSS
     - 0.150%, 0.180%
     - 0.763%, 0.720%
   * - Power at the workload, TT
     - 59.43 mW
     - 488.85 mW, of which the partitions 475.40 mW
   * - Mutants, control mutants
     - 30 of 30 (1 set aside), 20 of 20
     - 30 of 30 (1 set aside), 19 of 20
   * - Lines, branches
     - 184 of 184, 67 of 67
     - 386 of 386, 127 of 127

Own checks of the derivative, all passed:

.. code-block:: text

   cell count: ok SLVT 9.7% of cls_pipe_large's final cells, at most 25%
   cell count: ok SLVT 20.0% of ermera_cls_large's final cells, at most 25%
   bench-fourstate: fourstate-check: PASS, 18 control outputs known at each of 4877 edges from edge 6 to 4882
   flat: 1g2 func slow setup WNS 42.6 ps (cfg_in_data[49] -> u_decoder.port_data[49])
   flat: 1g2 func fast hold WNS 9.4 ps   shift 235.3 ps, 9.4 ps
   flat: 1g2 func slow 176 SRAM clock gates, enable setup slack 179.7 ps, SRAM clocks -11.74 to 14.69 ps
   budgets: func input max worst 19.1, input min 5.5, output max 124.4, output min 40.0, load 6.1
   ir_sum: ok   VDD: cls_pipe_large 0.1500% + ermera_cls_large 0.7626% = 0.9126% (at most 3)
   ir_sum: ok   VSS: cls_pipe_large 0.1804% + ermera_cls_large 0.7197% = 0.9001% (at most 3)
   netlist latency: PASS, every instance 27 cycles in RTL and netlist at 0.8333 ns
   check pin order: PASS, 256 pins in the order, layers and places of the table

The scan shift ran through the 8 partition chains (303 and 304 flip-flops) and the 72 chains of
the top, the top's own 371 to 373 long, on the placed and the final netlists, with no wrong bit.
The SRAM enable, port and gate checks bound into the derivative's bench passed, and so did its
vectors check. Flat timing reads the top's worst path on a configuration input, where sign-off,
which times the partitions by their views, reads row 3's result hop at least 9 ps lower.

Paths through the SRAMs, power and IR rest on the SRAM's typical-only view, so they are estimates.
