ermera_cls placement 1
======================

The top was taken through floorplan, power grid and placement at 833.3 ps, with the eight
partitions as hard macros from the abstract and timing views of the placed ``cls_pipe``
(``3_place.odb``, sha1 ``43804dc9a687``). You can repeat it with::

   make place-ermera_cls check-ermera_cls power-sources-ermera_cls image-ermera_cls

Two clean runs gave the same placed DEF, byte for byte. Timing is at the slow corner in the
functional mode, with ``scan_en`` held low, ideal clocks, 5% OCV and 25 ps of uncertainty. The
figures rest on the partition's abstract and on its SRAM model, which has typical timing only, so
they are estimates.

Floorplan
---------

The partition came out at 216.98 x 144.661 um, smaller than the plan's 231 x 154 um, and the top
follows from it.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Die
     - 484.272 x 634.770 um
   * - Spine
     - 50.284 um between the partitions
   * - Channels between stacked partitions
     - 5.099 um, no rows
   * - North zone
     - 40.253 um deep
   * - Partition rows (y of lower edge)
     - 449.856, 300.096, 150.336, 0.576 um
   * - M6 bands per partition (from its lower edge)
     - 12.912 to 29.104, 64.112 to 80.304, 115.312 to 131.504 um, 759 of 2,260 tracks
   * - Bumps
     - 130 VDD and 108 VSS, each rail 50 um apart, 12 source points each

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Cells (without 7,119 taps)
     - 10,696, of which 5,960 from synthesis
   * - Cell area
     - 1,591.5 um2, 3.2% of the north zone and spine
   * - SLVT share
     - 15.9% of cells
   * - Setup, functional paths
     - -6.8 ps, TNS -6.8 ps, one endpoint
   * - Setup, all paths
     - -371.2 ps, TNS -20,422.9 ps, 115 endpoints
   * - Hold at SS
     - 22.7 ps
   * - Global placement overflow
     - 0.095
   * - Global route overflow
     - 1 track on one gcell edge (M3)

The report (``3_6_top_timing.rpt``) sorts the paths by where they run::

   Paths                             Slack, ps  Failing
   key ports to port registers           208.5        0
   port registers to result ports         42.2        0
   configuration ports in                 -6.8        1
   north zone to row 3 stations           82.0        0
   row 3 stations to north zone          102.6        0
   scan inputs to partitions            -220.4       50
   partitions to scan outputs           -371.2       64

The hop from a key port register to the row 3 station runs about 480 um, through six buffers and
an inverter, and meets with 82 ps to spare. The one functional miss runs from ``cfg_out_ready``
through seven gates of the decoder to ``u_decoder.ready``, within the 42 ps allowed at this stage.

The scan ports fail because every partition chain runs straight between its partition and a top
port. From ``u_pipe7`` the view gives 195.5 ps to ``scan_out[3]``, and the wire to the north edge
adds 569 ps against the 393 ps that the 415 ps output budget leaves. Scan inputs take the 330 ps
key budget over the same distance. Placement cannot close this in one cycle. The functional mode's
constraints must treat the scan ports differently, or the chains need a register in the stations.

Cause and fix
-------------

Three runs before this one failed for reasons found in the paths and the picture.

* The scan flop swap rebuilt every flip-flop after the fences had taken them in, so the fences
  were empty. Port registers drifted into the spine, and a result path lost 90 ps. The swap now
  comes first.
* At a target density of 0.5 the north zone's registers spread to the die's corners. A key port
  register for ``u_pipe4`` stood at x = 0.2 um, 217 um from the spine, and its hop to row 2
  missed by 691 ps. At 0.7 none stands more than 47 um from the spine.
* The first views were written with ``scan_en`` free. They are now written in the functional mode.

.. list-table::
   :header-rows: 1

   * - Slack, ps
     - Fences emptied
     - Density 0.5
     - Density 0.7
     - Functional views
   * - Port registers to result ports
     - -90.0
     - 35.8
     - 26.7
     - 42.2
   * - Configuration ports in
     - 19.2
     - -1.1
     - 0.0
     - -6.8
   * - North zone to stations
     - 112.8
     - -333.2
     - 45.2
     - 82.0
   * - Within the north zone
     - 34.2
     - -45.1
     - 44.6
     - 27.7
   * - Partitions to scan outputs
     - -422.6
     - -447.0
     - -389.3
     - -371.2

What failed or was not checked
------------------------------

* The top's own scan chains (``scan_in[71:64]``) are not stitched, because the stitching script
  counts chains from ``scan_in[0]``.
* The same scripts with plain OpenROAD as the layout tool: the floorplan, pins and power grid ran.
  Its global placer diverged (GPL-0304) while the channels had placement blockages, because it
  subtracts every blockage from every fence's free area. Without them it placed, but its detailed
  placement then failed (DPL-0036 on 30 buffers over the partitions, and DPL-0033 on 441 fenced
  cells). The channels are kept free by the rows' keep-out instead.
* No clock tree, routing, DRC, IR drop or hold at the fast corner. The power grid's connectivity
  was checked (``check_power_grid``) on both nets, and the bump sources were written, but the
  IR check was not run.
