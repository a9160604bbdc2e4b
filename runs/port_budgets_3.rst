Port budgets 3
==============

``make port-budgets`` now reads the kit's own Liberty files in its sessions of the top, as the
flat sessions have done since run ``flat_timing_3``. Every figure is the same as in run
``port_budgets_2``.

Cause
-----

The six sessions of the top on the partition's views read the same run-time copies of the SEQ
libraries as the flat sessions, made by the flat script's ``patch_libraries``. Run
``flat_timing_3`` removed that function, so ``scripts/port_budgets.py`` stopped at its import
before any session ran::

   ImportError: cannot import name 'patch_libraries' from 'flat_timing'

Fix
---

The top sessions read the kit's libraries, each read once as before. In ``shift`` they hold the
``SE`` pin of the top's 13 clock gates at 0 by case analysis after the SPEF is read and before the
constraints, and list these pins in ``clock_gates_shift_<corner>.txt``. After the update the
session follows ``scan_en`` from the port through its buffer tree to every load. Each gate must
read 0, every other load the mode's value, and the ``scan_en`` pin of every copy must be among the
loads::

   budgets: held the test enable of 13 clock gates at 0
   Warning 1521: propagated logic value 1 differs from constraint value of 0 on pin u_decoder.u_beat_gate.u_icg/SE.
   budgets: scan_en is 1 at 2617 loads behind 177 buffers, every copy among them

The 2,617 loads are the ``SE`` pins of 2,596 scan flip-flops and 13 clock gates, and the eight
copies. Warning 1521 is accepted only for a pin in the session's list, by the pattern that the
flat script defines, and every other warning but the kit's 1212 still fails the run. The script
also checks that each session of the top holds exactly the gates that the flat SS session of the
same mode lists outside the copies (13 of 149). ``port_budgets.txt`` gains one line::

   shift: the test enable of 13 clock gates of the top is held at 0 in the top's sessions, as in the flat sessions

Results
-------

The run used commit ``31a539f`` with its working tree. The flat sessions of run
``flat_timing_3`` were current and were not run again. The top was the one written at 09:16:35
UTC (sha256 ``7be260ecd50a``, the same content as the top of 08:32:23 that run ``port_budgets_2``
read), the partition views those of 07:55.

.. list-table:: Worst margin over the eight copies
   :header-rows: 1

   * - Budget
     - Library copies (``port_budgets_2``)
     - Kit libraries
     - Where
   * - Input, max 500 ps, SS
     - +100.4 ps
     - +100.4 ps
     - ``u_pipe7/cfg_req_data[60]``
   * - Input, min 0 ps, FF
     - +7.5 ps
     - +7.5 ps
     - ``u_pipe7/key_tag[0]``
   * - Output, max 500 ps, SS
     - +210.6 ps
     - +210.6 ps
     - ``u_pipe7/cfg_rsp_data[62]``
   * - Output, min -40 ps, FF
     - +18.6 ps
     - +18.6 ps
     - ``u_pipe4/res_action[20]``
   * - Load, 20 fF
     - +3.7 fF
     - +3.7 fF
     - ``u_pipe7/cfg_credit``
   * - Input transition, SS
     - +26.7 ps
     - +26.7 ps
     - ``u_pipe0/cfg_req_data[31]``
   * - Input transition, TT
     - +16.9 ps
     - +16.9 ps
     - ``u_pipe2/scan_in[3]``
   * - Input transition, FF
     - +9.2 ps
     - +9.2 ps
     - ``u_pipe6/clk``

The margins of all ports (``port_budgets.tsv``), the six pin tables, the two written partition
constraints and the three reference driver tables are the same byte for byte. The table differs
only in the time of the top files and the added line.

The figures could not have moved. The top sessions read only slews and capacitances, which the
timer's delay calculation gives whether or not a clock passes the gates. A copy of the script
without the case values, on the kit's libraries, wrote the same three ``shift`` pin tables byte
for byte. The case values are kept so that the top is constrained alike in the flat sessions and
in these.

``make port-budgets`` took 80 s, with each session of the top taking 16 to 24 s, and 90 s when it
was run again after a change to a comment. The stale library copies in ``build/budgets/liberty``
were deleted.

Unchecked
---------

The sessions of the top see no gate inside a copy, because each copy is a cell of its view. The
flat sessions hold and check those 136 gates. The partition's budget constraints and the reference
driver are read in sessions that time no clock gate, and these hold none.
