Own checks seen failing
=======================

Every check that the project writes was run once on a bad input and seen to fail. The bad inputs
were copies made outside the repository, and none of them is kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Seen
   * - ``make model`` (update models)
     - Decoder checks the first beat after reset; receiver keeps its framing across reset; the
       top's own status packet waits for an outstanding read; trie writes applied at level 0's
       stage; a missing rumur; a 5 s time limit
     - Each caught, with traces of 5, 15, 433 and 145 steps; make failed on the missing tool and
       on the time-out
   * - Testbench (``make bench``)
     - Exact wins only with a higher priority; discard count without saturation; stall limit of
       1,000; first-beat flag cleared without a beat
     - Nine runs, ``config``, ``stall`` and ``framing`` failed in turn
   * - Four-state run (``make bench-fourstate``)
     - A copy with an unknown ``cfg_in_ready``
     - Failed
   * - Reference model self-test
     - Exact losing a tie; no first-beat discard; writes applied early; stall limit of 1,100
     - Each failed
   * - ``scripts/check_floorplan.py``
     - A doctored placed DEF: an SRAM flipped, ``key_valid`` on the east edge, one M6 band
       removed, chains merged to 693 flip-flops
     - 7 failures, exit 1
   * - ``flow/scripts/check_placed.tcl`` (flow through placement)
     - A misspelled port in the constraints; missing output delays (113 unconstrained
       endpoints); a moved and turned SRAM; an unconnected VDD pin
     - Failed on each
   * - ``scripts/check_top_floorplan.py``
     - A doctored top DEF: wrong orientation, missing band blockage, metal on a band, a station
       out of place, a cell in a channel
     - Failed on each
   * - ``scripts/cell_count.py --max-slvt``
     - The placed partition held to an SLVT share of 1%
     - ``FAIL SLVT 4.5% of cells, at most 1%``, exit 1
