Scan shift, netlist latency and bus plan of the large-table derivative
======================================================================

The derivative's own checks of scan, latency and buses were run on the placed and final layouts
of both levels whose sha256 are given below, the routed top being that of run
``ermera_cls_large_route_1``. Each check reads the layouts and writes only its own build folder,
except ``make bus-plan-large``, which writes ``doc/bus_plan_large.rst``:

.. code-block:: text

   make scan-shift-large
   make scan-shift-large-final
   make latency-netlist-large
   make bus-plan-large

The inputs had these sha256 when the checks ran:

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - ``cls_pipe_large/cls_pipe_large_placed.v``
     - ``5789e58393a33447``
   * - ``cls_pipe_large/final.v``
     - ``e15bc2a84c789671``
   * - ``cls_pipe_large/scan_chains.json``
     - ``ec52fd8b5aef9613``
   * - ``cls_pipe_large/final/cls_pipe_large.lef``
     - ``f9fc690ab10622b8``
   * - ``ermera_cls_large/ermera_cls_large_placed.v``
     - ``8a67e404ee2be84a``
   * - ``ermera_cls_large/final.v``
     - ``8cf6d1b99b2f63c1``
   * - ``ermera_cls_large/final.def``
     - ``c09c4bc0aa1f2dcb``
   * - ``ermera_cls_large/scan_chains.json``
     - ``92adf751cae26781``

Scan shift
----------

The benches are written as release 2.0's are, with the 256 x 128 SRAM model beside the 256 x 64
one, and every chain is held to 500 flip-flops. The placed and the final netlists both pass at
both levels. At the top each of the eight partitions is its own netlist, so chains 0 to 63 run
from the top's scan ports through every copy, and 64 to 71 run over the top's 2,915 flip-flops.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Lengths
     - Inverting
     - Shift cycles
     - Result
   * - ``cls_pipe_large``
     - 0 to 7, in each copy
     - 304 four times (chains 0 to 3), then 303 four times
     - chains 4 to 7
     - 404
     - pass, 101 or 102 bits checked a chain
   * - ``ermera_cls_large``
     - 64 to 71
     - 366, 365, then 364 six times
     - chain 65
     - 466
     - pass, 101 to 164 bits checked a chain

The partition holds 2,428 chained flip-flops, 28 of them spares, and the top 44 spares among its
own. Every chain's polarity is the parity of its length, as the chain records give it::

  scan shift bench: ermera_cls_large, chain lengths 303 to 366, at most 500 allowed
  scan shift: chain 65, length 365, inverting, 102 bits checked, 0 wrong
  SCAN SHIFT PASS: 72 chains

Netlist latency
---------------

The derivative's ``lookup`` runs of seeds 2 and 3 and its ``vectors`` run were simulated on the
RTL and on the final top with eight copies of the final partition, zero-delay from an unknown
start at 833.3 ps. The latency monitor is bound into ``ermera_cls_large_tb``. Every instance
measures 27 cycles in both, against the bound of 30, and the placed netlists give the same.

.. list-table::
   :header-rows: 1

   * - Instance
     - Results
     - RTL (cycles)
     - Final netlist (cycles)
   * - 0
     - 7,479
     - 27
     - 27
   * - 1
     - 7,480
     - 27
     - 27
   * - 2
     - 7,499
     - 27
     - 27
   * - 3
     - 7,430
     - 27
     - 27
   * - 4
     - 7,424
     - 27
     - 27
   * - 5
     - 7,453
     - 27
     - 27
   * - 6
     - 7,464
     - 27
     - 27
   * - 7
     - 7,401
     - 27
     - 27

The six simulations took 22 s in all.

Bus plan and pin order
----------------------

Every bus passes one station at its own row, so the routed top keeps the plan's 27 cycles on all
four rows. Against release 2.0's routed top (run ``ermera_cls_route_8``) the longest bits grow by
about 200 um, as the taller partitions put row 3 further from the north zone:

.. list-table::
   :header-rows: 1

   * - Bus
     - Buses
     - Repeaters
     - Longest bit (um)
     - Release 2.0 repeaters
     - Release 2.0 longest bit (um)
   * - Key
     - 8
     - 2,343
     - 808
     - 2,630
     - 594
   * - Result
     - 8
     - 1,414
     - 813
     - 1,266
     - 641
   * - Configuration request
     - 4
     - 1,673
     - 772
     - 1,747
     - 590
   * - Credit
     - 4
     - 36
     - 806
     - 28
     - 634
   * - Read response
     - 4
     - 1,245
     - 895
     - 1,397
     - 709

The hops take 425.6 mm of wire, 61% of it on M5 and M7, and the stubs 122.1 mm. The first trace
stopped at ``u_pipe0/cfg_req_valid``. The decoder's register ``request_valid[0]`` reaches 199
registers through its gates, above the bound of 64 at which release 2.0's trace takes a register
as control, so the station's valid had no source. The derivative's trace now takes only the reset
(643 registers) as control.

The spine edge of ``cls_pipe_large`` holds 256 signal pins, 172 on M4 and 84 on M6, in 25 runs,
and the check of the document against the routed partition's abstract passes. The names come in
release 2.0's order except ``cfg_rsp_data[44]`` and ``cfg_rsp_data[45]``, which stand the other way
round, and the pitches and layers differ with the taller edge.

Checks seen failing
-------------------

Each bad input was a copy outside the repository, and the document was not overwritten.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Outcome
   * - ``scan-shift-cls_pipe_large``
     - Placed partition with the scan inputs of positions 100 and 150 of chain 0 swapped
     - chain 0, 49 of 101 bits wrong
   * - ``scan-shift-ermera_cls_large``
     - Top chain record with chain 70 marked inverting
     - chain 70, 103 of 103 bits wrong
   * - ``scan-shift-ermera_cls_large``
     - Top chain record with chain 64 of 501 flip-flops
     - stops before simulation, chain 64 longer than 500
   * - ``scan-shift-large``
     - Missing top netlist, a chain record cut short, a time-out of 0.2 s
     - stops, stops on the unparsed record, exit 124 reported as timed out
   * - ``latency-netlist-large``
     - Final top with one more register on instance 5's result port
     - instance 5 at 28 cycles against 27, the testbench fails
   * - ``latency-netlist-large``
     - 29 cycles required
     - fails at both levels with 27
   * - ``latency-netlist-large``
     - Release 2.0's partition netlist, a missing top netlist
     - stops, no module ``cls_pipe_large``, and a missing netlist
   * - ``bus-plan-large``
     - Routed top with row 3's ``key_valid[0]`` station moved into the north zone; an unknown net
       property; release 2.0's routed top; a missing DEF; release 2.0's control bound of 64
     - failed on each
   * - ``pin-order-large``
     - Abstract with ``key_tag[3]`` and ``key_tag[4]`` swapped; the document without its pin order
       section
     - edge position 5 holds ``key_tag[3]``; no section

Release 2.0 unchanged
---------------------

``make scan-shift``, ``make latency-netlist`` and ``make bus-plan`` of release 2.0 were run in two
copies of commit ``9c2132f``, one with the new scripts and make files, on copies of the files that
they read from the build of run ``make_signoff_9``. The scan benches, cell lists, file lists, run
logs and ``doc/bus_plan.rst`` came out byte for byte the same in both, apart from the folder name
in the file lists and logs. The scan benches and logs equal that build's own, and
``doc/bus_plan.rst`` equals the committed one.

Not checked
-----------

The simulations have no delays, so shift timing at 100 MHz, hold on the chains and the latency at
speed are not shown by them. The final netlists were stitched at placement, and their chains are
judged against the chain records written then. The pin order check reads a document generated
from the same abstract, so it shows the document current, not a fixed order.
