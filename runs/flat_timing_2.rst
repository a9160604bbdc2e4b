Flat timing 2
=============

``make flat-timing`` on the routed top of run ``ermera_cls_route_4`` and the partition of run
``cls_pipe_signoff_2``, in the same way as run ``flat_timing_1``. Every session passes, every
loaded net is annotated, and no endpoint is unconstrained.

.. list-table::
   :header-rows: 1

   * - Mode, check
     - WNS, ps
     - Worst path
   * - ``func`` setup, SS
     - +16.1
     - ``cfg_out_ready`` to ``u_decoder.ready``
   * - ``func`` hold, FF
     - +8.0
     - ``g_port[6].key_word[6]`` to ``u_decoder.header_identifier[3]``, a scan path
   * - ``shift`` setup, SS
     - +275.7
     - ``rst_n`` to ``u_reset_sync.first_stage_n``, its 833.3 ps bound
   * - ``shift`` hold, FF
     - +8.0
     - as in ``func``

TNS is 0 in all four. The top's sign-off on the partition's views reads +12.6 ps and +7.1 ps on the
same layout. Paths through the SRAMs are estimates, since the SRAM has a typical view only.
