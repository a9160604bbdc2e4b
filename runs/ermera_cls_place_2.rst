ermera_cls placement 2
======================

Placement 1 failed on 115 scan-port endpoints, down to -371 ps. The partitions' chains run
straight between a partition and a top port across up to 570 um, and in functional mode they were
timed against the key and result budgets. In that mode ``scan_en`` is held low by case analysis,
and the chains' first flip-flops then ignore their scan inputs, so the functional constraints now
carry a false path from ``scan_in`` and to ``scan_out``, each with its reason. The shift mode
times both at 10 ns. This run also takes the abstract and views of partition placement 2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 1
     - Placement 2
   * - Setup WNS at SS, ps
     - -371.2
     - +13.7
   * - Setup TNS, ps
     - -20,423
     - 0
   * - Hold WNS at SS, ps
     - +22.7
     - +9.0
   * - Synthesized cells
     - 5,960
     - 5,971
   * - Global-route overflow
     - 1 track (M3)
     - 4 tracks (M3)

The worst top path lies within the north zone (+13.7 ps). The long hops have room: row 3 stations
to the north zone +144.8 ps, the north zone to row 3 stations +50.3 ps. The die is 486.4 x 636.9 um,
with a 50.5 um spine and 5.04 um channels. Slacks are at the slow corner with ideal clocks and rest
on the placed partition's abstract, so they are estimates. The top's own chains 64 to 71 are not
stitched yet, and no clock tree, routing or fast-corner timing was run.
