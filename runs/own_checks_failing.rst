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
   * - Supply via ECO of ``cls_pipe`` (``flow/cls_pipe/eco_vias.tcl``)
     - The routed partition with the via removal disabled
     - ``FLW-0032 54 supply vias are still within 50 nm of an SRAM signal pin``
   * - Partition views (``flow/ermera_cls/partition_views.tcl``)
     - An abstract whose supply pins have no M6 shapes; a floorplan with no supply nets; a
       search for straps on a layer that has none
     - ``FLW-0013``, ``FLW-0015`` and ``FLW-0014``
   * - Top pin placement (``flow/ermera_cls/pins.tcl``)
     - The west side narrowed to 11 um
     - ``FLW-0005 499 pins for 208 free M5 tracks``
   * - ``scripts/bus_plan.py`` (``make bus-plan``)
     - Copies of the routed top with an unknown net property, no NETS section, a station's
       output without driver, a row's key station moved into the north zone, a station input
       moved in the netlist, a partition pin moved in the abstract; a missing DEF
     - Failed on each, and the document was not overwritten
   * - ``scripts/ir_sum.py`` (``make ir-sum``)
     - A missing report; ``ir`` not run; a missing rail item; an unreadable item; a failed
       ``ir`` check; a top drop of 2.6% with the partition's 0.43%
     - Failed on each, the last on a sum of 3.03%
   * - ``scripts/netlist_latency.py`` (``make latency-netlist``)
     - A top netlist with a register added on the result pins of instance 3; a bound of 26
       cycles; a missing netlist
     - Instance 3 at 28 cycles against 27 and the bench's own failure; latency over the bound;
       missing netlist
