cls_pipe_large route 2
======================

The floorplan of run ``cls_pipe_large_route_1`` was changed to leave ten M4 tracks (0.48 um)
between the two action tables, and the partition was built again from synthesis to GDS in a build
folder of its own, at the working tree of commit ``d3265d9`` plus that change. Sign-off's slack,
electrical, routing, DRC, IR and LVS checks were run on it with ``--only``.

Routing now ended with no violation, but the new placement lost the read-back's timing:

.. code-block:: text

   fail setup/func/SS: -0.008901 ns (at least 0), u_pipe.level[7].u_level.u_sram_b.u_macro/rd_out[52]
        to u_pipe.u_readback.group[2].word[52]$_DFF_P_/D; 1 of 7777 endpoints miss
   fail hold/func/FF: -0.007203 ns (at least 0), scan_in[6] to u_pipe.u_update.queue[0].word[63]$_DFF_P_/SI
   fail slew/func/SS: 9 pins over; worst _6815_/B 0.4078 ns (at most 0.32)

The failing path runs from level 7's SRAM B through the level's lane select (an ``AO32x1`` that
drove 24.7 fF at a 318 ps slew) to the OR of read-back group 2 and its register. Release 2.0's
read-back groups follow its floorplan's rows: levels 0 to 3, levels 4 and 9 with the tables, and
levels 5 to 8. In the derivative's floorplan levels 0 to 4 run along one row and 5 to 9 back along
the other, so group 2 gathers four levels from across the whole south row, and group 1 from both
ends of the partition. The group's gated registers were also clocked 35 ps before the SRAM.

A timing ECO on the extracted wires (slews, setup and hold, in two rounds) was added after the
supply ECO and tried here:

.. list-table:: Slacks in the ECO's own extraction, ps
   :header-rows: 1

   * - Step
     - Setup, SS
     - Hold, FF
   * - Routed
     - -13.6
     - -5.2
   * - After round 1
     - -2.5
     - +11.1
   * - After round 2
     - -23.5
     - +11.1

Hold was repaired, but setup repair resized only a cell or two and the routes of the repaired
nets came out longer. Wider slew and setup margins made it worse (-28.5 ps), so they were not
kept. The read-back's groups are changed instead, to the derivative's columns (run
``cls_pipe_large_route_3``).
