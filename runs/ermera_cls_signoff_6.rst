ermera_cls sign-off 6
=====================

Whole sign-off run with ``--record`` on the first build of run ``ermera_cls_route_6``, the top
with the scripted clock trunk and the registered configuration channel. It failed three checks on
one cause, and 27 passed, DRC and LVS among them.

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
           fail SS: 11 of 19099 loaded nets have no or partial parasitics (unrouted or open?):
           clk_delay_gate_g_port_0__u_key_gate_u_icg7010, ...
   ERROR power        0 of 1 items passed
           error run: the parasitics do not fit the layout (net
           clk_delay_gate_g_port\[3\]_u_key_gate_u_icg7022 not found)
   ERROR ir           0 of 1 items passed
   PASS  drc          3 of 3 items passed, 2178 s
   PASS  slack        36 of 36 items passed
   SIGNOFF FAIL ermera_cls (not signed off): 27 passed; failed: power, ir, parasitics

The balancing script named each clock gate's delay buffers after the gate, brackets and all
(``clk_delay_gate_g_port[0]_u_key_gate_u_icg7011``). The router kept the brackets in the instance
names and took them out of the net names, and a netlist reads a bracket in an instance name as a
bus bit. The 11 nets from those buffers to their gates then matched no pin in the timer's netlist,
so they carried no parasitics, and the power and IR runs stopped on them. The script now turns
brackets into underscores (commit ``27cf85d``), and the layout was built again from the clock
stage with the same figures at each step.

In this run setup was +13.1 ps at SS and hold +9.1 ps at FF, against +18.8 and +9.4 ps in the
ECO's own extraction. Its recorded figures were not kept, because the power figure was missing.
