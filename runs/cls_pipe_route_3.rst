cls_pipe route 3
================

Release 2.0's partition was synthesized, placed and routed again from ``rtl/``, which now gives
every SRAM its own clock gate (plan, SRAM clock gating). Each build went to GDS with 8 threads in
the development build folder, and the SRAM clock arrival was read in OpenSTA on the final netlist
and SPEF at SS. The whole sign-off run of ``cls_pipe_1g3.toml`` on the last build is
``cls_pipe_signoff_5``, below.

Outline
-------

The flow sized the core from the synthesized area at 52%. The 22 gates added about 6 um2 of cells,
and the first build came out at 217.975 x 145.324 um instead of release 1.1's 217.935 x 145.297 um,
which moved 81 of the abstract's 258 pins. The outline is now given as ``DIE_AREA`` and
``CORE_AREA``, and the floorplan check holds it to the released one. Rows, SRAM places and pins
then equal release 1.1's placed DEF, and the abstract equals release 1.1's but its title line. The
synthesized cells and SRAMs still fill 52.0% of the die.

Clock gates on the tree
-----------------------

The SRAM clock pins are taken off the clock net before the tree is built, as in release 1.1, and
hung on it afterwards. Three ways of hanging the gate were built.

.. list-table:: SRAM clock arrival at SS, ps
   :header-rows: 1

   * - Build
     - Gate and driver of the SRAM pin
     - Hung on
     - Registers, mean (range)
     - SRAMs
   * - A
     - ICGx1, then a copy of the leaf buffer
     - the nearest leaf buffer's branch
     - 211.6 (203.6 to 223.4), derated
     - 239.4 to 261.4, derated
   * - B
     - ICGx1, then a copy of the leaf buffer
     - the branch one level above
     - 221.3 (202.5 to 241.2), derated
     - 204.6 to 251.0, derated
   * - C
     - ICGx8DC in SLVT, alone
     - the nearest leaf buffer's branch
     - 193.9 (178.6 to 209.7), not derated
     - 176.9 to 204.4, -17.1 to +10.4 from the mean

In build A the SRAMs were clocked 28 to 50 ps after the registers' mean, because the gate and the
buffer behind it stand where the registers have one leaf buffer. The partition's timing view then
gave a latest register of 244.2 ps, and the top's clock stage stopped:

.. code-block:: text

   balance: slow partition port registers 195.5 ps behind the clk pin, the view's latest register 244.2 ps
   [ERROR FLW-0066] The partition's view gives 244.2 ps of insertion at SS, not about 195.5 ps.

Build B moved the gates one level up the tree. The SRAMs came earlier, but the gates' wires of up
to 43 um now hung on branches that drive leaf buffers, and the registers' latest arrival rose to
229.7 ps without derates, which the view gives as its latest register (229.75 ps against 195.5).
Build C sizes each gate in layout to ``ICGx8DC_ASAP7_75t_SL``, which drives the SRAM's 25 fF clock
pin in about 28 ps with about 35 ps of slew at SS, as a leaf buffer does, and hangs it in a leaf
buffer's place. The RTL's ICGx1 would give that pin over 300 ps of slew at SS. The SRAM pins'
slew was 28.7 to 31.6 ps at SS, and the view's latest register 184.5 ps at its first slew.

The register tree itself came out one level deeper than release 1.1's on the same sinks: the port
registers' mean insertion is 198.0 ps at SS and 129.2 ps at FF in the clock stage's report, against
174.7 and 103.3 ps. The sinks at the tree are the same as release 1.1's, and the difference follows
from the new placement.

Scan outputs
------------

The timing and power groups of sign-off on build C (``--only timing,power``) failed one item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 54 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[7]

Chain 7 ended on a spare flip-flop, which drove ``scan_out[7]`` directly, since synthesis's port
buffers are removed before the chains are stitched. The stitching now gives every scan output a
buffer of its own. The chains keep release 1.1's lengths: six of 262 flip-flops, not inverting,
and two of 261, inverting.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure, 769.2 ps
     - Release 1.2 (``make_signoff_7``)
     - Build A on the grown outline, timing and power only
     - Build C (``cls_pipe_signoff_5``)
   * - Setup at SS
     - +37.7 ps
     - +36.1 ps
     - +28.6 ps
   * - Hold at FF
     - +4.6 ps
     - +3.5 ps
     - +4.8 ps
   * - Power at the workload
     - 128.9 mW
     - 61.3 mW
     - 61.3 mW
   * - IR drop, VDD and VSS
     - 0.457%, 0.445%
     - not run
     - 0.482%, 0.405%
   * - Placed cells
     - 9,044
     - not counted
     - 9,174

Paths through the SRAMs, power and IR rest on the SRAM's typical-only view, so they are estimates.

cls_pipe signoff 5
------------------

The whole run of ``cls_pipe_1g3.toml`` on build C passed 28 checks. It failed ``rebuilt``, because
``views/`` still held release 1.1's views, and ``record``, because power fell from 128.85 to
61.3 mW and the wire length from 220,160 to 214,310 um. The mutants check caught 29 of 30 and 20
of 20, with the default draw's survivor of release 1.1 (port 5's clock gate). The partition's IR
drop of 0.482% on VDD lies at a clock buffer of the register tree (``clkbuf_3_2__f_clk``), within
the partition's 0.5% share.
