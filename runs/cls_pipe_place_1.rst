cls_pipe placement 1
====================

The partition was synthesized from the RTL of commit ``57da7d2`` and taken through floorplan,
scan swap, power grid, global placement, scan stitching and placement at 833.3 ps. You can
repeat it with::

   make place-cls_pipe check-cls_pipe equivalence-cls_pipe image-cls_pipe

Timing is at the slow corner with ideal clocks, 5% OCV, 10% on the SRAMs and 25 ps of setup
uncertainty. The layout flow leaves ``scan_en`` free, so the shift paths and the ``scan_en`` tree
are in the design, and ``scan_en`` itself has no setup check. The SRAM model has typical timing
only, so every figure here is an estimate.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Cells, without the 22 SRAMs
     - 6,766, of which 2,065 flip-flops and 17 clock gates
   * - Cell area
     - 1,021.1 um2, and 15,449.3 um2 of SRAMs
   * - Threshold mix
     - LVT 32.5%, RVT 64.8%, SLVT 2.8% of cells

Each ``cls_level`` is synthesized as a module of its own and written flat with its path in the
cell names. The flip-flops are LVT at synthesis. The floorplan step's timing repair moved most
of them to RVT, which still meets every path between registers.

Floorplan
---------

The die is 217.96 x 145.32 um, 3:2, and the synthesized cells and SRAMs fill 52.0% of it. That
is smaller than the plan's 231 x 154 um, because synthesis gave 1,021 um2 of cells against the
3,000 um2 that the plan assumed. The channels between the SRAMs of a pair are 17.04 um wide and
the spine strip 16.04 um, which leaves rows of at least 14 um beside every SRAM with a 1 um
keep-out. The three M6 bands lie over the middle of the SRAM rows and cover 762 of the 2,271 M6
tracks across the full width.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Cells, without 5,262 taps
     - 8,347, cell area 1,323.5 um2, utilization 52.9%
   * - Threshold mix
     - LVT 7.1%, RVT 74.8%, SLVT 18.1% of cells
   * - Scan chains
     - 8, of 258 to 259 flip-flops
   * - Setup, all paths
     - -49.6 ps, TNS -4,287.1 ps, 192 endpoints, all from ``rst_n``
   * - Setup, paths from registers and SRAMs
     - +31.9 ps (``u_readback.response_data[0]`` to ``cfg_rsp_data[0]``)
   * - Setup, inputs other than ``rst_n``
     - +38.2 ps (``cfg_req_valid`` to ``u_update.request_select[4]``)
   * - Hold, ideal clocks
     - +11.3 ps
   * - Global route
     - 30 tracks over capacity (16 on M6), tightest gcell at 101%

The worst path::

   500.0  500.0 v input external delay
    12.4  512.4 v rst_n (in)
          ...   eight inverters and buffers of the reset tree
    30.5  638.0 ^ _4324_/Y (OR2x2_ASAP7_75t_SL)
    37.9  704.1 ^ _4382_/Y (OA22x2_ASAP7_75t_SL)
    67.2  777.5 ^ _4383_/Y (OA331x2_ASAP7_75t_SL)
          831.3 v u_readback.response_data[19]$_SDFF_PP0_/D
         -49.6   slack (VIOLATED)

Cause and fix
-------------

The first placement of the real RTL missed by 185 ps. The paths from registers showed the read
data of level 8 crossing the die to the read-back registers through gates that combined several
levels' SRAMs. Flat synthesis had merged the read-back OR of four levels into each level's word
multiplexer, and the placer then pulled the east levels' logic into the middle of the die, away
from their SRAMs. Keeping ``cls_level`` whole in synthesis, and guiding each level's cells into
its own pair slot and the port registers into the spine strip during global placement, put the
logic between its SRAMs. Setup repair was added after placement, before legalization.

Every path that still fails starts at ``rst_n``. The partition's reset is synchronous and reaches
all 2,065 flip-flops within the 308 ps that the 500 ps station budget leaves, through the reset
gating in front of each register. The partition's rule is a register right behind each pin,
which the reset does not follow. A trial with one register on ``rst_n`` in ``cls_pipe``, used
by every register but the input stage and the sequencer's queue, placed with no failing path.
That change belongs to the RTL and was not made here.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS, ps
     - TNS, ps
     - Worst path from registers, ps
     - Overflow, tracks
   * - Flat synthesis, no setup repair at placement
     - -185.3
     - -51,188
     - -93.1
     - not read
   * - Setup repair after placement
     - -35.2
     - -3,838
     - +32.0
     - 3,335
   * - Levels kept and guided into their slots
     - -47.2
     - -3,878
     - +44.9
     - 39
   * - This run, with a driving cell on ``clk``
     - -49.6
     - -4,287
     - +31.9
     - 30
   * - Trial RTL with a registered reset
     - +60.8
     - 0
     - +90.4
     - 13

Checks
------

The floorplan check, the flow's own checks (constraints that match nothing, unconstrained
endpoints, macros, supplies) and the equivalence of the placed netlist with the RTL (``scan_en``
held low, ``scan_out`` left out) passed. The early sign-off run fails ``sdc``, because the
configuration gives no ``[[timing.port]]`` for the partition's ports::

   FAIL  sdc          12 of 20 items passed
           fail input_delay/func: cfg_req_data[0], ... no [[timing.port]] gives input_ns

A copy of the configuration with entries for the station budgets (inputs 0 to 0.5 ns, outputs
-0.04 to 0.5 ns, ``BUFx4_ASAP7_75t_R`` drivers on every input and ``clk``, 20 fF loads, scan
ports 6 ns in the shift mode) gave SIGNOFF PARTIAL, the best verdict of an early run.

Not done here: the clock tree, hold at the fast corner, routing and the shift mode's timing.
The M6 bands are checked on the placed layout only, before signal routing.
