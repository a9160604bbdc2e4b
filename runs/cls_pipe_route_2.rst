cls_pipe route 2
================

The partition was built again against the 1.3 GHz constraints (769.2 ps), after run
``measure_1g3_1`` had shown that nothing inside it misses at that period and that its port paths
miss against the 500 ps station budgets. Each build below went to GDS and views in a build folder of
its own, with 8 threads, and was timed by the timing group of ``cls_pipe_1g3.toml`` and
``cls_pipe.toml``. The last build equals, byte for byte, the clean build of commit ``51dc0c9``
that the views of commit ``94964e4`` come from (final DEF ``418cbf928782``, netlist
``c0f4383c4e81``, SPEF ``57f7d71f2220``).

Clock tree
----------

The tree builder had made a tree six to seven buffers deep for the 2,066 sinks, with LVT buffers of
about 45 to 55 ps each at SS. SLVT buffers in ``CTS_BUF_LIST`` took the port registers' mean from
219.8 to 197.2 ps at SS. Larger sink clusters (``-sink_clustering_size 30
-sink_clustering_max_diameter 60``) cut a level but gave 199.2 ps, and a longer buffer distance with
a ``BUFx16f`` root gave 207.1 ps, so neither was kept. With the new budgets, whose inputs need no
hold buffers, the mean fell to 187.4 ps, and with the spare cells and the scan inputs' own minimum
delay to 174.7 ps.

Budgets
-------

The station budgets became 470 ps in and 380 ps out, with 30 ps of minimum delay on the station
inputs (plan, Budgets). The first build with them moved the scan inputs to 30 ps as well. Repair
then left ``scan_in[0]`` to ``scan_in[2]`` unbuffered, and shift-mode hold at their chain heads
missed by up to 20.9 ps:

.. code-block:: text

   fail hold/shift/SS: -0.020877 ns (at least 0), scan_in[2] to u_update.queue[3].word[11]$_DFF_P_/SI
   fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], scan_in[2]

The scan inputs come from the tester without a station, so they keep a minimum delay of 0 ps.

IR drop
-------

At 1.3 GHz power, the first SLVT build dropped 0.562% on VDD and 0.618% on VSS, over the
partition's 0.5% share. The worst cells sat on the edge row of the core beside the north SRAMs,
where the copy of a leaf buffer that clocks an SRAM had been placed level with the SRAM's clock pin:

.. code-block:: text

   fail drop/VDD: 0.56229 % (at most 0.5), 3.94 mV at clkbuf_sram_level_0__u_level_u_sram_b_u_macro (47.466, 144.99)

The clock stage now keeps these buffers 3 um inside the core's north and south edges, and the drop
fell to 0.457%. The SRAMs themselves drop about 3.2 mV, which is most of it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``cls_pipe_signoff_2``)
     - This run
   * - Setup at SS, 769.2 ps
     - -35.6 ps (``measure_1g3_1``)
     - +37.8 ps
   * - Setup at SS, 833.3 ps
     - +28.5 ps
     - +101.9 ps
   * - Hold at FF
     - +9.0 ps
     - +4.4 ps
   * - Port registers' insertion, SS and FF
     - 219.8 and 121.7 ps
     - 174.7 and 103.3 ps
   * - Every register, SS
     - 216.6 to 250.7 ps
     - 163.6 to 222.2 ps
   * - Hold buffers at the clock stage
     - 365
     - 143
   * - Cells, SLVT share
     - 9,266, 2.9%
     - 9,044 with 224 spares, 7.7%
   * - IR drop at 1.3 GHz power
     - 0.457% (release layout)
     - 0.457%

The worst hold path is a scan path into a gated queue word, ``res_action[10]`` to
``u_update.queue[2].word[62]/SI``, at +4.4 ps alone and +3.8 ps in flat timing. The power, IR and
timing figures are from ``--only`` runs (timing; power and ir), not a whole sign-off run, and rest
on the SRAM's typical-only view, so they are estimates. DRC, LVS and the function checks were not
run on these builds.
