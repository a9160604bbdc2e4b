Own checks seen failing
=======================

Every check that the project writes was run once on a bad input and seen to fail. The bad inputs
were copies made outside the repository, and none of them is kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Seen
   * - ``make model`` (update models)
     - Decoder checks the first beat after reset; receiver keeps its framing across reset; the
       top's own status packet waits for an outstanding read; trie writes applied at level 0's
       stage; a missing rumur; a 5 s time limit
     - Each caught, with traces of 5, 15, 433 and 145 steps; make failed on the missing tool and
       on the time-out
   * - Testbench (``make bench``)
     - Exact wins only with a higher priority; discard count without saturation; stall limit of
       1,000; first-beat flag cleared without a beat
     - Nine runs, ``config``, ``stall`` and ``framing`` failed in turn
   * - Four-state run (``make bench-fourstate``)
     - A copy with an unknown ``cfg_in_ready``
     - Failed
   * - Reference model self-test
     - Exact losing a tie; no first-beat discard; writes applied early; stall limit of 1,100
     - Each failed
   * - ``scripts/check_floorplan.py``
     - A doctored placed DEF: an SRAM flipped, ``key_valid`` on the east edge, one M6 band
       removed, chains merged to 693 flip-flops
     - 7 failures, exit 1
   * - ``flow/scripts/check_placed.tcl`` (flow through placement)
     - A misspelled port in the constraints; missing output delays (113 unconstrained
       endpoints); a moved and turned SRAM; an unconnected VDD pin
     - Failed on each
   * - ``scripts/check_top_floorplan.py``
     - A doctored top DEF: wrong orientation, missing band blockage, metal on a band, a station
       out of place, a cell in a channel
     - Failed on each
   * - ``scripts/cell_count.py --max-slvt``
     - The placed partition held to an SLVT share of 1%
     - ``FAIL SLVT 4.5% of cells, at most 1%``, exit 1
   * - Supply via ECO of ``cls_pipe`` (``flow/cls_pipe/eco_vias.tcl``)
     - The routed partition with the via removal disabled
     - ``FLW-0032 54 supply vias are still within 50 nm of an SRAM signal pin``
   * - Partition views (``flow/ermera_cls/partition_views.tcl``)
     - An abstract whose supply pins have no M6 shapes; a floorplan with no supply nets; a
       search for straps on a layer that has none
     - ``FLW-0013``, ``FLW-0015`` and ``FLW-0014``
   * - Top pin placement (``flow/ermera_cls/pins.tcl``)
     - The west side narrowed to 11 um
     - ``FLW-0005 499 pins for 208 free M5 tracks``
   * - ``scripts/bus_plan.py`` (``make bus-plan``)
     - Copies of the routed top with an unknown net property, no NETS section, a station's
       output without driver, a row's key station moved into the north zone, a station input
       moved in the netlist, a partition pin moved in the abstract; a missing DEF
     - Failed on each, and the document was not overwritten
   * - ``scripts/ir_sum.py`` (``make ir-sum``)
     - A missing report; ``ir`` not run; a missing rail item; an unreadable item; a failed
       ``ir`` check; a top drop of 2.6% with the partition's 0.43%
     - Failed on each, the last on a sum of 3.03%
   * - ``scripts/netlist_latency.py`` (``make latency-netlist``)
     - A top netlist with a register added on the result pins of instance 3; a bound of 26
       cycles; a missing netlist
     - Instance 3 at 28 cycles against 27 and the bench's own failure; latency over the bound;
       missing netlist

Hand-off views
--------------

``make handoff-selftest`` writes bad copies of the hand-off views under ``build/handoff/bad`` and
runs each read-back check of ``make handoff`` on them. It expects every check to exit 1 and to
print the fault that was planted, and it fails otherwise. The views were built from the layouts of
runs ``cls_pipe_signoff_3`` and ``ermera_cls_signoff_5`` (top DEF sha256 1d3a24c2d7c09811).

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Seen
   * - ``scripts/check_views.py ports``
     - The partition abstract without ``key_valid``; the top abstract with ``cfg_in_ready`` as an
       input; a missing netlist
     - ``port key_valid has no pin in the abstract``; ``pin cfg_in_ready is INPUT in the
       abstract, OUTPUT in the netlist``; ``cannot read .../missing.v``
   * - ``scripts/check_views.py liberty``
     - The partition's slow view without the setup arcs of ``key_valid``; the top's fast view
       without the clock to output arcs of ``res0_valid``; the top's slow view given as its fast
       view; an abstract without ``key_valid``; a typical view cut off halfway
     - ``input key_valid has no setup arc to clk``; ``output res0_valid has no clock to output
       arc to clk``; ``the fast view's clock to output (858.9 ps) is not below the slow view's
       (858.9 ps)``; ``pin key_valid is not in the abstract``; ``ends inside a group``
   * - ``scripts/check_views.py bands``
     - An M6 obstruction over the top's lowest band; the partition's ``key_valid`` moved onto M6
       inside a band; a band that stops halfway across the die; every band cut to a quarter of
       its height
     - ``M6 obstruction (100.000 20.000) (110.000 21.000) lies in the band 13.424 to 29.680``;
       ``M6 pin key_valid (0.000 20.000) (0.070 20.032) lies in the band 12.848 to 29.104``;
       ``runs from x = 0.000 to 243.189, not across the die``; ``the bands at y = 0.000 hold
       189 of 2270 M6 tracks, less than a third``
   * - ``scripts/check_pin_order.py``
     - The partition abstract with ``key_tag[0]`` and ``key_tag[1]`` swapped; a bus plan without
       its pin order section
     - ``edge position 1 (y = 142.524) holds key_tag[1], the table key_tag[0]``; ``no section
       'Pin order of the spine edge'``

Flat timing on the kit's libraries
----------------------------------

The shift sessions of ``make flat-timing`` hold the test enable of every clock gate at 0 and
accept the timer's warning of that at each gate (run ``flat_timing_3``). The bad inputs were made
from the sessions of that run and from the layouts it read, in copies outside the repository.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Seen
   * - Clock gate values (``scripts/flat_timing.tcl``)
     - A copy of the script without the case values at the gates
     - Both shift sessions stopped with ``the clock gate pin g_port[0].u_key_gate.u_icg/SE is
       '1', not 0``, and the run exited 1
   * - Gate warnings (``scripts/flat_timing.py``)
     - A shift session log with the warning at a scan flip-flop's ``SE``; a session without its
       list of gates
     - The one warning reported as a problem; all 149 gate warnings reported
   * - Endpoint counts (``flat_timing.py summary``)
     - A ``results.tsv`` without ``endpoints``; one with a timed count of ``many``
     - ``results.tsv lacks endpoints``; ``unparsed result (invalid literal for int() with base
       10: 'many')``, exit 1 on each

Integration tables
------------------

``make integration-tables`` was run with one input at a time replaced by a bad copy under
``build/integration/bad``, made from the routed top of run ``ermera_cls_route_4`` (top DEF sha256
1d3a24c2d7c09811) and the tables of run ``port_budgets_2``. Each case exited 1, and the checksums
of the generated documents were the same before and after.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Seen
   * - ``scripts/integration_tables.py``, the routed top
     - The routed DEF without its PINS section; the SPEF without its first net
     - ``final_no_pins.def has no PINS section``; the SS timer session stopped with ``1 loaded
       nets have no parasitics, first g_port\[0\].result_word\[0\]$_SDFF_PP0_/QN``
   * - ``scripts/integration_tables.py``, the clock figures
     - The clock tree log without its ``port clocks`` lines; the same log with ``to`` changed to
       ``until`` in the SS line
     - ``no 'port clocks: slow' line in ...``; ``unparsed line port clocks: slow 73 port
       registers, insertion 489.5 until 498.4 ...``
   * - ``scripts/integration_tables.py``, the other inputs
     - The port-budgets table without its TT reference driver; a missing file of supply sources
     - ``port_budgets.txt gives no reference transition at the typical corner``; ``missing input
       build/integration/bad/missing.toml``

Port budgets on the kit's libraries
-----------------------------------

The ``shift`` sessions of the top in ``make port-budgets`` hold the test enable of the top's clock
gates at 0 and check the values behind ``scan_en`` (run ``port_budgets_3``). The bad inputs were
made from the flat sessions of run ``flat_timing_3`` and the layouts they read, in copies outside
the repository. The timer cases ran one session of the top at SS.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Seen
   * - ``scan_en`` values (``scripts/port_budgets.tcl``)
     - The shift constraints with ``set_case_analysis 1`` on one gate's ``SE`` appended; a
       ``func`` session given the shift constraints; a top netlist with ``u_pipe3/scan_en`` on
       ``rst_n``
     - ``u_decoder.u_beat_gate.u_icg/SE takes scan_en as '1', not 0``;
       ``u_decoder.read_data[9]$_DFF_P_/SE takes scan_en as '1', not 0``; ``scan_en does not
       reach u_pipe3 through buffers``, exit 1 on each
   * - Gate warnings (``scripts/port_budgets.py``)
     - A stand-in for the timer that prints the warning at ``u_decoder.u_beat_gate.u_icg/SE``
       and lists another gate, no gate, or writes no list
     - The warning reported as the session's problem in the first two; ``no list of clock
       gates``; no problem when the pin is listed
   * - Gates against the flat sessions (``scripts/port_budgets.py``)
     - A copy of the flat sessions whose ``shift`` SS list lacks ``u_decoder.u_beat_gate.u_icg/SE``
     - ``the top session holds 13 clock gates at 0 and .../clock_gates.txt 12 of the top,
       differing in ['u_decoder.u_beat_gate.u_icg/SE']``, exit 1

Clock trunk balance
-------------------

The balancing step of the top's clock stage (``flow/ermera_cls/clock_balance.tcl``) holds the
partition's port-register insertion that it balances against within 10 ps of the insertion that
the partition's slow view gives. The clock stage was run on the placement of run
``ermera_cls_route_6`` with ``PIPE_PORT_CLOCK_slow=260`` on make's command line.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Seen
   * - Insertion against the view (FLW-66)
     - 260 ps where the view gives 217.1 ps
     - ``[ERROR FLW-0066] The partition's view gives 217.1 ps of insertion at SS, not about 260 ps.``,
       and the stage stopped
   * - Table of the view (FLW-65)
     - The placed partition's view, whose ``max_clock_tree_path`` is a scalar 0
     - ``[ERROR FLW-0065] No template scalar in .../cls_pipe_slow.lib.``, before the script took
       scalar tables. It now reads them, and says that the view has no clock tree.

Release 1.1
-----------

The checks that release 1.1 added or changed were run on bad copies of the rebuilt layouts
(builds of runs ``cls_pipe_route_2`` and ``ermera_cls_route_7``) or of release 1.0's, outside the
repository. Since the balance reads the partition's insertion from its clock stage, the clock
stage of the top was run with ``PIPE_CTS_LOG`` pointing at a doctored copy of that log.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Seen
   * - Insertion against the view (FLW-66), with its 10 ps bound
     - The SLVT partition tree, whose port registers stand 14.1 ps before its latest register
     - ``[ERROR FLW-0066] The partition's view gives 188.8 ps of insertion at SS, not about
       174.7 ps.``, so the bound became -5 to +30 ps
   * - Insertion against the view (FLW-66), -5 to +30 ps
     - A partition clock log whose last SS mean reads 140.0 ps
     - ``[ERROR FLW-0066] The partition's view gives 188.8 ps of insertion at SS, not about
       140.0 ps.``
   * - Partition insertion read (FLW-67)
     - An empty partition clock log
     - ``[ERROR FLW-0067] No insertion of the partition's port registers at slow
       (PIPE_PORT_CLOCK_slow).``
   * - Constraints without a grade
     - A session that sources the functional constraints with ``CLS_GRADE`` unset, or set to
       ``1g4``
     - A Tcl error in every flat session and in the partition views' script
   * - Flat timing (``make flat-timing``)
     - No grade; grade ``1g4``; the other grade's design file; sessions of the other grade or of
       release 1.0, which name no grade
     - Each failed with its own message
   * - Port budgets (``make port-budgets``)
     - Flat sessions of the other grade; a design file whose period differs from the
       constraints'; no grade
     - Each failed
   * - IR sum (``make ir-sum``)
     - A 1.2 GHz report given to the 1.3 GHz sum
     - ``ran at 0.8333 ns, not at the 0.7692 ns``
   * - Netlist latency and testbench at a grade
     - A missing design file; the existing extra-stage test at 1g3
     - Each failed
   * - Hand-off read-back (``make handoff-selftest``)
     - The constraints left unresolved, the other grade's constraints, a wrong period, a missing
       grade, besides the earlier cases
     - All 19 cases failed
   * - Cell count (``scripts/cell_count.py``)
     - A 2% limit on the final partition; a missing file; an empty LEF folder; a DEF without
       standard cells; a limit without a stage; a bad stage
     - ``FAIL SLVT 2.9% ...`` and exit 1, or a usage error and exit 2
   * - Spare cells in the floorplan checks
     - A partition DEF with one spare input off its tie and one spare output on a net, and a chain
       record without one spare flip-flop; a top DEF with a spare input moved to another cell
     - ``check_floorplan.py`` failed three items, ``check_top_floorplan.py`` one, and the scan
       shift simulation with the short chain record gave 52 wrong bits
   * - Integration tables (``make integration-tables``)
     - A chain record without ``spare_strip_0_flop_1``; the 1g2 report given for 1g3; one budget
       folder for two grades; an unknown cluster name; reports without power or DRC; missing files
     - Each failed, with the missing checks or files listed and no table written
   * - Path split (``scripts/path_split.py``, ``make signoff-paths``)
     - A flat session's worst path with one line misspelt (``library hold tyme``), cut off before
       its slack, with the endpoint's clock pin renamed, and empty; a sign-off folder without its
       reports
     - ``unknown line``, ``the last path has no slack line``, ``no capture clock pin of the
       endpoint``, ``the report holds no path`` and ``missing .../setup.rpt``, each with exit 1
   * - Flat timing summary with the path split
     - The misspelt worst path in the FF session of the 1g3 sessions of ``make_signoff_3``
     - ``FAIL 1g3 func fast: worst path not read (line 78: unknown line 'library hold tyme')``
   * - IR hot spots (``scripts/ir_hotspots.py``)
     - A copy of the release 1.1 run with one voltage value replaced by ``n/a``; a missing run
       folder; release 1.0's first top sign-off run, whose power check had failed
     - An unparsed row, a missing input and ``no IR items``, each with exit 1
   * - Flat timing's scan_en figures
     - The 1g3 sessions of ``make_signoff_4`` with ``scan_en_slack`` taken out of the FF shift session
       and the timed pin count lowered to 19,000 in the SS one
     - ``FAIL 1g3 shift fast: no timing of scan_en`` and ``FAIL 1g3 shift slow: scan_en reaches 19000
       of 19535 scan enable pins as a timed path``
   * - DRC window cover (``scripts/drc_window_cover.py``, ``make eco1-drc-draws``)
     - The released partition DEF given as start and result; a missing result DEF; a draw folder
       with no windows; an ECO wire with a token ``~~`` after its last point; a result DEF cut off
       inside its nets
     - ``no net differs between the two DEF files``, ``no such file``, ``no window*.gds``,
       ``token '~~' not read`` and ``no complete NETS section``, each with exit 1
   * - Partition port check (``make bench-eco1-ports``, ``tb/cls_pipe_port_check.sv`` of release
       1.2's testbench patch)
     - The patched RTL with the read response register loading while the response is not valid
       (``ECO1_PORTS_RTL=FOLDER``)
     - All four runs at both grades stop with ``cfg_rsp_data 00000000000001ff while
       cfg_rsp_valid is 0`` at ``u_pipe0``, and the target fails

Release 2.0
-----------

``make vectors-check`` was run on bad copies made under ``/tmp``, each given to it by a variable
on make's command line.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Seen
   * - Vectors against the model (``make vectors-check``)
     - ``VECTORS_FILE``: a copy of ``tests/cases/cls_vectors_eco1.hex`` with the last digit of
       line 500 changed; a file that does not exist
     - ``500c500`` and ``differs from the model's vectors after its first line``; ``FAIL, missing
       .../missing.hex``; exit 2 from make in both
   * - Vectors against the model, a failing model
     - ``VECTORS_MODEL``: a copy of the model in which exact must win by a higher priority; a copy
       whose vector file can't be opened
     - ``self-test: 50 passed, 2 failed`` and ``the model fails its self-test``; the traceback
       and ``the model wrote no vectors``
   * - Vectors against the model, first line only
     - A copy whose first line names ``model/cls_model.py`` in place of the patched copy
     - Passed, as it must, since the first line is not compared

Power breakdown
---------------

``scripts/power_breakdown.py`` (``make power-breakdown``) was run on copies of release 1.2's
sign-off runs of ``make_signoff_7``, outside the repository, each with one fault planted. It wrote
no breakdown in any case.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Seen
   * - Unread lines and missing inputs
     - The partition's ``instances.tsv`` with the tab after ``level[3].u_level.u_sram_b.u_macro``
       replaced by a space; ``report.json`` without ``switching_power_mw``; ``activity.tcl`` with
       a comma between density and duty of ``level[5].u_level.u_sram_a.u_macro.ce_in``; no
       ``activity/run.log``
     - ``instances.tsv line 61407: unparsed line``, ``report.json lacks the figures
       switching_power_mw``, ``activity.tcl line 22135: unparsed line`` and ``cannot read
       .../activity/run.log``, exit 1 on each
   * - Sums against the report
     - ``u_range_table.u_macro`` given 1 mW more internal power in ``instances.tsv``
     - ``internal power of the instances adds to 74.9991 mW, the report gives 73.9991 mW``, with the
       total and the macro group, exit 1
   * - What the run adds
     - The partition without its limits file; the 1.3 GHz top given the 1.2 GHz partition run
     - ``holds SRAMs, so the limits that add their power must be given``; ``the top counts
       cls_pipe with 128.9 mW, but .../signoff_cls_pipe_eco1 gives 122.559 mW``, exit 1 on each

Release 2.0
-----------

The two checks that are bound into the top testbench outside the sign-off bench were run on
copies of ``rtl/`` made outside the repository, with ``RTL_DIR=FOLDER``, and on copies of the
checks without their ``bind`` statement, given as ``PORT_CHECK=FILE`` or ``GATE_CHECK=FILE``.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Seen
   * - Partition port check (``make bench-ports``, ``tb/cls_pipe_port_check.sv``)
     - The read response register cleared one cycle late, so the read data stays one cycle after
       ``cfg_rsp_valid`` falls; the same with the change of control mutant 109 of seed 7
       (``!response_valid`` in the register's enable)
     - Both copies: all four runs at both grades stop at ``u_pipe0``, the workload with
       ``cfg_rsp_data 00000000000001ff while cfg_rsp_valid is 0``, and the target fails
   * - Count of bound port checks
     - The port check without its ``bind``
     - ``0 port checks bound in 8 partitions``, then ``FAIL, 8 port checks must be bound``
   * - SRAM clock gate check (``make bench-gates``, ``sim/cls_sram_gate_check.sv``)
     - The SRAM wrapper's gate enable tied to 1, while the macro's ``ce_in`` keeps the enable
     - All 12 runs at both grades stop at the first edge checked with ``macro clock rose 1 times
       at an edge with enable 0 and test_enable 0`` at ``u_pipe0.u_range_table``, and the target
       fails
   * - SRAM clock gate check, one SRAM
     - Four copies, each with one SRAM's gate held open inside the wrapper, as the partition's
       mutants 4 of seed 4, 2 of seed 5, 3 of seed 6 and 5 of seed 7 (run ``mutants_gated_1``):
       the gate enable at 1 at level 7's SRAM B, the test enable at 1 at level 4's and level 1's
       SRAM A, and the test enable inverted at level 2's SRAM B
     - All 24 runs of each copy stop at that SRAM of ``u_pipe0`` with the same message
   * - Count of bound gate checks
     - The gate check without its ``bind``
     - ``0 gate checks bound on 176 SRAMs in 8 partitions``, then ``FAIL, 176 gate checks must
       be bound``

Layout checks of release 2.0
----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Seen
   * - Outline held at release 1.1's (``scripts/check_floorplan.py``)
     - A copy of the placed partition's DEF with the die of the grown outline, 217.975 x
       145.324 um, that the first build of release 2.0 had
     - ``FAIL outline 217.975 x 145.324 um, 217.935 x 145.297 as released``, exit 1
   * - SRAM clock gates in flat timing (``make flat-timing``)
     - The release 2.0 layout, whose gates drive their SRAMs directly, timed by a first version of
       the script that looked for a buffer between gate and SRAM
     - All four sessions stopped with ``the clock pin of
       u_pipe0/level[0].u_level.u_sram_a.u_macro is not driven by a buffer``, and the summary
       failed for lack of their results
   * - Placement power (``make place-power``)
     - ``PLACE_POWER_ACTIVITY`` pointing at an empty file
     - ``place power: no activity of clk in /tmp/empty_activity.tcl``, make failed

SRAM enables and the derivative's bound checks
----------------------------------------------

``make bench-enables`` and the derivative's ``make bench-ports-large`` and ``make
bench-gates-large`` were run on copies of ``rtl/`` made outside the repository (``RTL_DIR=FOLDER``)
and on copies of the checks without their ``bind`` statements or with a changed rule
(``ENABLE_CHECK``, ``PORT_CHECK`` or ``GATE_CHECK=FILE``). Every case made the target fail (run
``sram_enables_1``).

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Seen
   * - SRAM enable check (``make bench-enables``, ``sim/cls_sram_enable_check.sv``)
     - Nine copies of the released RTL, each with one of the enable mutants of ``tb/pending``'s
       row ``sram_enable_mutants``; a copy with level 1's SRAM A enabled on every visit
     - All 24 runs of each copy at both grades stop at that SRAM with ``enable high in a cycle
       that no lookup or request needs``
   * - SRAM enable check, a missing enable
     - Level 6's SRAM B left out of its requests
     - All 24 runs stop with ``enable low in a cycle that a request needs``
   * - SRAM enable check, the word width
     - The check given half the wrapper's width; on the derivative, the check with the 64-bit
       select rule alone
     - Every run stops with ``no SRAM select rule for 32-bit words``; all 18 derivative runs stop
       at a level's SRAM A
   * - SRAM enable check on the derivative (``make bench-enables-large``)
     - Level 1's SRAM A enabled on every visit
     - All 18 runs stop at ``level[1]``'s ``u_sram_a`` with ``enable high in a cycle that no
       lookup or request needs``
   * - Count of bound enable checks
     - The check without its ``bind`` statements
     - ``8 80 0 0 0``, then ``FAIL, the testbench must hold 8 80 80 8 176``, at both designs
   * - Port check of the derivative (``make bench-ports-large``)
     - The read response register loaded only while a response is due, so it is not cleared
       after ``cfg_rsp_valid`` falls; ``cls_pipe_large`` with bit 8 of ``cfg_rsp_data`` tied
       high outside ``u_pipe``
     - All 11 runs stop, with ``cfg_rsp_data 00000000000001ff while cfg_rsp_valid is 0`` at
       ``u_pipe0.u_pipe`` in the workload, and with ``cfg_rsp_data 0000000000000100 while
       cfg_rsp_valid is 0`` at ``u_pipe0``, where only the bind into ``cls_pipe_large`` sees it
   * - Count of bound port checks of the derivative
     - The port check without its ``bind``
     - ``8 8 8``, then ``FAIL, the testbench must hold 8 8 16``
   * - Gate check of the derivative (``make bench-gates-large``)
     - The 128-bit wrapper's gate enable tied to 1
     - All 18 runs stop at ``u_pipe0.u_pipe.level[0].u_level.u_sram_a`` with ``macro clock rose
       1 times at an edge with enable 0 and test_enable 0``
   * - Count of bound gate checks of the derivative
     - The gate check without its ``bind``, so only the bind into ``cls_sram_256x128`` stays
     - ``8 160 16 160``, then ``FAIL, the testbench must hold 8 160 16 176``
   * - Further runs of the derivative
     - A sign-off configuration whose further bench of ``ermera_cls_large_tb`` reads a file that
       the design file's bench lacks
     - ``a further bench of ermera_cls_large_tb reads ['tb/other_large_tb.sv'], which
       designs/ermera_cls_large.json lacks``, and no run starts

Layout checks of the large-table derivative
-------------------------------------------

The derivative's placed checks were run on bad copies of its placed DEFs, reports and netlists,
made outside the repository (runs ``cls_pipe_large_place_1``, ``ermera_cls_large_place_1`` and
``release_rebuild_2``).

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Seen
   * - ``scripts/check_floorplan_large.py`` (``make check-cls_pipe_large``)
     - The placed DEF with the exact table turned MY and the top band's blockage removed
     - Four failures (table orientation, three bands, one band over the north row, 777 of 3,105
       tracks reserved), exit 1
   * - Placed IR drop of the partition (``make ir-cls_pipe_large``)
     - The placement's grid built again with release 2.0's M5 straps at 5.4 um
     - ``place ir: FAIL, VDD and VSS over the partition's share``, exit 1
   * - ``scripts/check_top_floorplan.py --partition cls_pipe_large`` (``make check-ermera_cls_large``)
     - The placed top with ``u_pipe5`` mirrored; with a row 1 station register moved into a
       channel; without ``--partition``
     - One failure; three failures; a FAIL line and exit 1, since the abstract has no ``cls_pipe``
   * - Equivalence of the placed top (``make equivalence-ermera_cls_large``)
     - The placed netlist with one gate changed
     - Not equivalent, exit 1
   * - ``scripts/path_split.py`` (``make paths-ermera_cls_large``)
     - The key hop's report with one buffer's line cut to its time
     - Exit 1
   * - ``make release-netlists``
     - A copy of ``rtl/`` with the level register ``address_valid`` renamed
     - ``FAIL, synthesis of ... differs from release 2.0's netlists``, exit 2 from make

Flat timing, port budgets and IR sum of the large-table derivative
------------------------------------------------------------------

The derivative's targets were run on bad copies made outside the repository from the layouts and
sessions of run ``flat_timing_large_1`` and, for the IR sum, from release 2.0's sign-off reports of
run ``make_signoff_9`` under the derivative's names.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Seen
   * - ``make flat-timing-large``
     - A missing top netlist; the sessions run with ``FLAT_LARGE_SRAMS=fakeram_256x64``; a copy of
       the sessions with the SS setup slack set to -3.2 ps and the FF session's SRAM input slack
       taken out
     - ``missing input``; ``16 SRAM clock gates timed, not 176`` in each session; ``setup slack
       -3.2 ps``, ``the worst path's slack 51.6 ps differs from the session's -3.2 ps`` and
       ``unparsed result ('sram_input_slack')``, exit 1 or 2 on each
   * - ``make port-budgets-large``
     - A missing slow view; the partition's constraints with an input budget of 450 ps; the same
       with ``set_max_fanout 20`` added
     - ``missing input``; ``func u_pipe7 input max budget missed by 17.3 at cfg_req_data[28]``;
       ``unread line set_max_fanout 20.0000 [current_design]``, exit 1 on each
   * - ``make ir-sum-large``
     - Missing reports; release 2.0's 1.3 GHz reports; the top's VDD drop raised to 2.6%; the
       top's VDD item with ``millivolts`` for ``mV``
     - ``no report``; ``ran at 0.7692 ns, not at the 0.8333 ns``; ``the levels' drops add to
       3.0454%, over 3%``; ``unread ir item drop/VDD``, exit 2 from make on each
