ermera_cls route 9
==================

Release 2.1's top. The configuration decoder keeps a refused response beat on offer and takes the
status packet's word at its first offer (commits ``6cc7d60`` and ``4cb9553``), so the top was
synthesized, placed and routed again around release 2.0's partition, whose DEF, netlist and SPEF
came out with release 2.0's sha256 (``9d5178ca1302``, ``43835ae673d2``, ``a5491d4e583e``). The
floorplan and constraints are unchanged. Synthesis gives 6,451 cells. You can repeat it with::

   make views-cls_pipe final-ermera_cls

Three passes
------------

.. list-table::
   :header-rows: 1

   * - Pass
     - ECO's own extraction at 769.2 ps, setup and hold
     - Sign-off at 769.2 ps (``--only slack,electrical``)
   * - Decoder of ``6cc7d60``, last ECO round with 5 ps of margin
     - +16.5 ps, +9.8 ps at FF
     - +8.3 ps on ``cfg_in_data[2]``, hold +9.7 ps
   * - Decoder of ``4cb9553``, the same settings
     - +7.2 ps, +9.8 ps
     - -5.3 ps: 5 of 6,707 endpoints, TNS -8.5 ps, row 3's result hop to the north zone
   * - The same, last round with 20 ps of margin (commit ``a3dc841``)
     - +12.7 ps, +9.6 ps
     - +4.4 ps on ``cfg_in_data[4]``, hold +9.0 ps

The second pass missed on the hop that cost the derivative's route 2 its setup, where sign-off
reads about 12 ps below the ECO's extraction:

.. code-block:: text

   fail setup/func/SS: -0.005259 ns (at least 0), g_row[3].u_station.result_word[42]$_DFF_P_/QN
        to g_port[7].result_word[4]$_SDFF_PP0_/D; 5 of 6707 endpoints miss, by 0.008543 ns in all

The top's ECO now keeps 20 ps in its last setup round, as the derivative's does. It changed 74
cells on 163 nets:

.. code-block:: text

   eco: routed, slow setup 7.2 hold 20.4, fast setup 167.1 hold -5.2
   eco: after round 1, slow setup 7.2 hold 24.2, fast setup 160.4 hold 9.8
   eco: after round 3, slow setup -65.1 hold 24.2, fast setup 160.4 hold 9.8
   eco: round 4, 74 cells added or resized, 0 of them into a register's fence
   eco: after the ECO, slow setup 12.7 hold 24.2, fast setup 163.8 hold 9.6

The worst path is now a configuration input, whose port register in the north zone is clocked 65
ps before the reference register of the port delays in row 1's stations, and which passes an input
buffer and three hold buffers (198 ps):

.. code-block:: text

   0.9161 v input external delay (455 ps after g_row[1].u_station.key_word[1] at 461.1 ps)
   1.1155 v u_decoder.port_data[4]$_DFF_P_/D        (input53, hold8091, hold8092, hold8093)
   1.1655 ^ u_decoder.port_data[4]$_DFF_P_/CLK
   0.0044   slack (MET)

Flat timing at 769.2 ps (``make flat-timing-1g3``) gives +4.1 ps of setup on the same input and
+9.3 ps of hold, and the partition's budgets hold at all eight copies (``make port-budgets-1g3``).
The final layout has 17,476 cells with 352 spares, 17.4% SLVT.

Clock wire estimate
-------------------

The step before the tree set ``set_wire_rc -clock -layer M5`` and said that the trunk was routed on
M5, while the trunk's nets are held to M7 at twice the width. In the flow's sessions the router's
estimate takes clock wires from the layers' own values and ignores that setting. Read at the
output of the tree stage, on this pass's database:

.. list-table::
   :header-rows: 1

   * - Setting
     - Arrival at row 3's trunk buffer input, SS, early
     - At ``u_pipe6/clk``
   * - As built
     - 141.4 ps
     - 215.4 ps
   * - Clock wires at 0.2 kohm and 0.2 fF per um
     - 141.3 ps
     - 215.2 ps
   * - M7's layer resistance halved
     - 130.0 ps
     - 203.0 ps
   * - M5's layer resistance ten times
     - 248.4 ps
     - --

The setting was dropped. Both tops, laid out again without it, came out with the DEF of the pass
before, byte for byte (``543f7dfbf0b0`` and ``4959237a807d``), so no layout of this record depends
on it. At the output of row 3's trunk buffer the estimate reads 162.3 ps at SS and sign-off's
extraction of the routed trunk 182.8 ps, so the delay buffers of the balance, sized on the
estimate, are not balanced again after routing. The routed skew at the port registers meets
sign-off's bound (run ``make_signoff_11``).

The whole sign-off of this layout at both grades is in run ``make_signoff_11``. Estimates: SRAM
model typical only.
