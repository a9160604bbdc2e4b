Scan 1
======

Until this run the top's chains 64 to 71 were not stitched, and the top tied ``scan_out[71:64]``
low. The stitch script counted its chains from ``scan_in[0]``, which at the top belongs to a
partition. It now takes the first chain and the chain count from the flow's settings, and the top
runs it after its global placement with chains 64 to 71 over its 2,596 flip-flops. Without those
settings the script behaves as before: the partition, placed again with the old and the new
script, gave the same DEF, netlist and placed database, byte for byte
(``de14521e...`` for ``cls_pipe_placed.def``). The reset synchronizer's first stage is kept off
every chain's tail, and the script stops if it is still there after the tail is reordered.

The placed top's check now also reads the chain record and the netlist. It requires chains 64 to
71, at most 500 flip-flops a chain, a polarity that matches the length, every scan flip-flop
stitched exactly once, no tail on the synchronizer's first stage, and ``scan_en`` reaching every
scan enable through buffers alone. A record with one polarity flipped and the synchronizer's
first stage moved to a tail failed two of these checks.

Chains
------

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flip-flops
     - Lengths
     - Inverting
   * - ``cls_pipe``
     - 0 to 7, in each copy
     - 2,066
     - 259, 259, then 258 six times
     - chains 0 and 1
   * - ``ermera_cls``
     - 64 to 71
     - 2,596
     - 325 four times, then 324 four times
     - chains 64 to 67

At the top, chains 64 to 67 run across the north zone, and 68 to 71 along the row stations, with a
longest hop of 149 um between the west and east station strips. ``scan_en`` is buffered by
placement's repair into a tree of 158 buffers in 16 levels, with a largest fanout of 37. It
reaches the 2,596 scan flip-flops, 13 clock gates and the eight partitions.

Placement of the top
--------------------

Both columns were placed from the same netlist and the same partition views. Slacks are at the slow
corner with ideal clocks and rest on the placed partition's abstract, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Not stitched
     - Stitched
   * - Setup WNS at SS, ps
     - +13.8
     - +12.2
   * - Setup TNS, ps
     - 0
     - 0
   * - Hold WNS at SS, ps
     - +9.1
     - +9.3
   * - Placed cells, without taps
     - 10,894
     - 10,921
   * - Cell area, um2
     - 1,616.5
     - 1,618.8
   * - Global-route overflow, tracks
     - 4
     - 1

The worst path in both is ``cfg_out_ready`` to ``u_decoder.ready``, in the configuration inputs::

  configuration ports in                 12.2        0
  setup worst slack 12.2 ps, total negative slack 0.0 ps, 0 failing endpoints
  hold worst slack 9.3 ps, 0 failing endpoints

A setup repair with a 20 ps margin before legalization was tried to win back the 1.6 ps. It lifted
that path to +42.1 ps, but the legalized placement then failed one path from the row 3 stations to
the north zone by 26.2 ps, so it was dropped.

Scan shift simulation
---------------------

``make scan-shift`` writes a testbench for each level from its placed netlist and chain records.
Cell models come from the slow Liberty of all three thresholds, with the project's own clock gate
and SRAM models. With ``scan_en`` high, every chain is fed its own pseudo-random stream for 100
cycles past its longest chain. Each ``scan_out`` must then give the stream back, delayed by exactly
the recorded length and inverted as recorded. At the top the eight partitions are their placed
netlist, so chains 0 to 63 run from the top's scan ports through every copy.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Shift cycles
     - Result
     - Time
   * - ``cls_pipe``
     - 8
     - 359
     - pass, 101 or 102 bits checked a chain
     - 1 s
   * - ``ermera_cls`` with eight ``cls_pipe``
     - 72
     - 425
     - pass, 101 to 168 bits checked a chain
     - 1 s

It failed, as it must, on each of these inputs:

.. list-table::
   :header-rows: 1

   * - Input
     - Outcome
   * - Partition netlist with the scan inputs of two flip-flops of chain 0 swapped
     - chain 0, 60 of 101 bits wrong
   * - Top chain record with chain 66 marked not inverting
     - chain 66, 101 of 101 bits wrong
   * - Top netlist with ``u_pipe3``'s ``scan_in[0]`` and ``scan_in[1]`` swapped
     - chains 24 and 25, 92 of 167 bits wrong each
   * - Missing top netlist
     - stops before simulation
   * - Time-out of 0.2 s
     - exit 124, reported as timed out

Not checked
-----------

The simulation has no delays, so shift timing at 100 MHz and hold on the chains are not shown.
No clock tree, routing or shift-mode timing of the top was run. The reset synchronizer's first
stage sits inside chain 64 (position 118 of 325), so its output also feeds the next flip-flop's
scan input. The crossing check, which does not judge scan paths, was not run on the stitched top.
