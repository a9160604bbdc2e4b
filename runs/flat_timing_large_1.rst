Flat timing large 1
===================

The derivative was timed flat across both levels, and the partition's port budgets were checked
at all eight copies, on the routed top of run ``ermera_cls_large_route_1`` and the routed
partition that it holds. The run was made at commit ``b9a04f9`` with these commands, four
sessions of one thread side by side::

   make flat-timing-large port-budgets-large BUILD=build/flat FLAT_LARGE_TOP=$PWD/build/ermera_cls_large/final \
     FLAT_LARGE_PIPE=$PWD/build/cls_pipe_large/final FLAT_LARGE_VIEWS=$PWD/build/cls_pipe_large/final

Without the three variables the targets read the same files from the derivative's own build
folders, as ``make signoff-large`` does.

.. list-table::
   :header-rows: 1

   * - Input
     - sha256
   * - ``ermera_cls_large/final.v``
     - ``8cf6d1b99b2f63c1``
   * - ``ermera_cls_large/final.spef``
     - ``29446710e13eb063``
   * - ``cls_pipe_large/final.v``
     - ``e15bc2a84c789671``
   * - ``cls_pipe_large/final.spef``
     - ``0d9e7af6477184ef``
   * - ``cls_pipe_large/final/cls_pipe_large_slow.lib``
     - ``697fd23813ac8849``
   * - ``cls_pipe_large/final/cls_pipe_large_typical.lib``
     - ``bfd8a4522a90aef7``
   * - ``cls_pipe_large/final/cls_pipe_large_fast.lib``
     - ``4024b9cd394c2c1d``

Each session links ``ermera_cls_large`` with the partition's routed netlist at ``u_pipe0`` to
``u_pipe7``, reads the top's SPEF and the partition's SPEF once for each copy, and takes the
constraints ``ermera_cls_large_func.sdc`` or ``ermera_cls_large_shift.sdc`` with propagated
clocks, 5% OCV and twice that on both SRAM views. The scripts label the derivative's one grade
``1g2``, as release 2.0 names its 1.2 GHz grade.

Flat timing
-----------

Every check passes in both modes at both corners. No net with a load lacks parasitics, and no
endpoint is unconstrained.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Check
     - WNS, ps
     - Failing
     - Worst path
   * - func, SS
     - setup
     - +51.6
     - 0
     - ``u_pipe4/u_pipe.level[8].u_level.u_sram_a.u_macro/rd_out[44]`` to
       ``u_pipe4/u_pipe.u_readback.group[2].word[44]``
   * - func, FF
     - hold
     - +8.1
     - 0
     - ``g_port[4].result_word[2]`` to ``g_port[2].key_word[10]/SI``
   * - shift, SS
     - setup
     - +243.8
     - 0
     - ``rst_n`` to ``u_reset_sync.first_stage_n``
   * - shift, FF
     - hold
     - +8.1
     - 0
     - as in func, FF

The worst setup path lies inside the partition and is the same in all eight copies, an SRAM read
into the read-back register (launch clock 534.8 ps, capture 466.7 ps, cells 643.8 ps, wires
70.4 ps). The top's own worst setup endpoint is ``u_decoder.port_data[21]`` at +59.9 ps. Both
hold figures are on a scan path between two port registers of the top, and the copies' own worst
hold is +10.6 ps. Release 2.0 gave +76.1 and +9.3 ps in run ``make_signoff_9``.

.. code-block:: text

   func slow: 176 SRAM clock gates, enable setup slack 132.2 ps at u_pipe0/u_pipe.level[0].u_level.u_sram_a.u_clock_gate.u_icg, SRAM inputs 109.6 ps at u_pipe5/u_pipe.level[5].u_level.u_sram_b.u_macro, SRAM clocks -11.0 to 28.4 ps from their copy's register mean
   func fast: 176 SRAM clock gates, enable hold slack 94.8 ps at u_pipe0/u_pipe.level[5].u_level.u_sram_a.u_clock_gate.u_icg, SRAM inputs 23.8 ps at u_pipe5/u_pipe.level[9].u_level.u_sram_a.u_macro, SRAM clocks -5.6 to 40.8 ps from their copy's register mean
   shift slow: scan_en freed, setup slack 3870.3 ps at u_pipe6/u_pipe.level[8].u_level.out_leaf[2]$_SDFF_PP0_/SE, 22339 of 22339 scan enable pins timed
   shift fast: scan_en freed, hold slack 54.4 ps at u_decoder.reply_data[8]$_DFF_P_/SE, 22339 of 22339 scan enable pins timed

The 176 gates are the 160 of the level SRAMs (``fakeram_256x128``) and the 16 of the action
tables (``fakeram_256x64``).

Port budgets
------------

The budgets are read from ``constraints/cls_pipe_large_func.sdc`` and its shift mode: 500 ps in,
400 ps out, 30 ps least input delay at the station inputs and 0 ps at the scan inputs, -40 ps
least output delay and 25 fF of load. Every budget holds at every copy in both modes, and the two
modes give the same margins.

.. list-table:: Worst margin over the eight copies
   :header-rows: 1

   * - Budget
     - Margin
     - Where
   * - Input, max 500 ps, SS
     - +32.7 ps
     - ``u_pipe7/cfg_req_data[28]``
   * - Input, min 30 ps, FF
     - +4.7 ps
     - ``u_pipe7/key_valid``
   * - Output, max 400 ps, SS
     - +113.1 ps
     - ``u_pipe3/cfg_rsp_data[37]``
   * - Output, min -40 ps, FF
     - +51.4 ps
     - ``u_pipe3/res_action[4]``
   * - Load, 25 fF
     - +5.4 fF
     - ``u_pipe0/scan_out[5]``
   * - Input transition, SS (97.5 ps)
     - +38.1 ps
     - ``u_pipe1/cfg_req_data[8]``
   * - Input transition, TT (61.2 ps)
     - +24.0 ps
     - ``u_pipe0/scan_in[2]``
   * - Input transition, FF (42.5 ps)
     - +16.6 ps
     - ``u_pipe0/scan_in[2]``

The least input margins are at ``u_pipe6`` and ``u_pipe7``: +67.1 and +32.7 ps for the late
budget, +7.0 and +4.7 ps for the early one at ``key_valid``. The 64 ``scan_in`` and 64
``scan_out`` pins have no timed path in the functional mode and are checked against the delay
budgets in the shift mode only.

Release 2.0
-----------

The scripts now take the top, partition and SRAM names, with release 2.0's as the defaults.
``make ir-sum flat-timing port-budgets`` ran with them on copies of the layouts, views and
sign-off reports of run ``make_signoff_9``, in a folder outside the repository. Every session
file, budget table and written constraint came out the same as that run's, byte for byte, but
for the session times and the build folder in the paths. The IR sum printed the same lines. The
summary step alone, given copies of that run's sessions, wrote both grades' ``summary.txt``
byte for byte.

Not run
-------

The IR sum of the two levels was not run, because no sign-off report of this top was written.
``make ir-sum-large`` failed on the missing report. Run ``flat_timing_large_2`` gives the sum on
the next layouts.
