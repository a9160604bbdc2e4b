cls_pipe placement 2
====================

Placement 1 missed the placement target by 7.6 ps (WNS -49.6 ps against -42 ps). All 192 failing
endpoints started at ``rst_n``, which entered with a 500 ps station budget and then fanned out
through a tree of eight buffers to the reset gating of all 2,065 flip-flops. Paths that start at
registers and SRAMs had +31.9 ps.

The partition now registers ``rst_n`` once and drives every register from that copy, except the
input register and the sequencer, which keep the port so that the first key and request after
release are still taken. No key can reach a later stage before that copy releases, so the ports
behave as before, and the ten testbench runs pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 1
     - Placement 2
   * - Setup WNS at SS, ps
     - -49.6
     - +65.2
   * - Setup TNS, ps
     - -4,287
     - 0
   * - Hold WNS at SS, ps
     - +11.3
     - +11.3
   * - Utilization
     - 52.9%
     - 52.9%

The worst path is now ``cfg_req_data[75]`` to ``u_update.request_select[6]``, through the target
decode, at +65.2 ps. Slacks are at the slow corner with ideal clocks, 5% OCV, 10% on the SRAMs and
25 ps of uncertainty, and rest on the SRAM's typical-only view, so they are estimates. The floorplan
check passed. No clock tree, routing or fast-corner timing was run.
