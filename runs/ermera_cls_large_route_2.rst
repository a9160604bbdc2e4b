ermera_cls_large route 2
========================

The derivative's top was built from synthesis to GDS on the views of the partition of run
``cls_pipe_large_route_3``, at commit ``b908ae7`` with 8 threads, and sign-off was started on it
(``make signoff-ermera_cls_large``). Its slack check failed on one endpoint:

.. code-block:: text

   fail setup/func/SS: -0.003242 ns (at least 0), g_row[3].u_station.result_word[26]$_DFF_P_/QN
        to g_port[6].result_word[26]$_SDFF_PP0_/D; 1 of 6858 endpoints miss

This is row 3's result hop up the spine to the north zone's port register, the longest hop of the
top. The timing ECO had left it at +7.9 ps in its own extraction, and flat timing in OpenSTA on the
same layout read +8.0 ps (``make flat-timing-large``): sign-off, which times the partitions by
their Liberty views, read 11 ps less. The path has 484.8 ps of cells and 179.1 ps of wire, with
the station launched 98.4 ps after the north zone's capture in flat timing, of which about 50 ps
is the 5% derate on the two branches of the trunk.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS
     - Hold, FF
   * - Global route
     - +33.8 ps
     -
   * - ECO, routed
     - +22.8 ps
     - +1.1 ps
   * - ECO, after round 1 (hold)
     - +23.0 ps
     - +9.5 ps
   * - ECO, after round 3 (partition outputs buffered)
     - -15.7 ps
     - +9.5 ps
   * - ECO, end
     - +7.9 ps
     - +9.5 ps
   * - Sign-off
     - -3.2 ps
     -

The sign-off run was stopped after its mutants check, with the rest passing up to there, and the
ECO's last round now keeps 20 ps of setup margin in this design (run ``ermera_cls_large_route_3``).
