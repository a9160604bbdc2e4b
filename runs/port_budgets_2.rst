Port budgets 2
==============

``make port-budgets`` on the routed top of run ``ermera_cls_route_4``, measured as in run
``port_budgets_1``. Every budget holds at all eight copies in both modes.

.. list-table:: Worst margin over the eight copies
   :header-rows: 1

   * - Budget
     - Margin
     - Where
   * - Input, max 500 ps, SS
     - +100.4 ps
     - ``u_pipe7/cfg_req_data[60]``
   * - Input, min 0 ps, FF
     - +7.5 ps
     - ``u_pipe7/key_tag[0]``
   * - Output, max 500 ps, SS
     - +210.6 ps
     - ``u_pipe7/cfg_rsp_data[62]``
   * - Output, min -40 ps, FF
     - +18.6 ps
     - ``u_pipe4/res_action[20]``
   * - Load, 20 fF
     - +3.7 fF
     - ``u_pipe7/cfg_credit``
   * - Input transition, SS
     - +26.7 ps
     - ``u_pipe0/cfg_req_data[31]``
   * - Input transition, TT
     - +16.9 ps
     - ``u_pipe2/scan_in[3]``
   * - Input transition, FF
     - +9.2 ps
     - ``u_pipe6/clk``

Before the ECO's third round the load budget missed by 0.2 fF at ``u_pipe4/scan_out[3]``, with
19.6 fF of wire to the first repeater 74 um up the spine. The round put a ``BUFx4_ASAP7_75t_R``
beside that pin and two others.
