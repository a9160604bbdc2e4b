cls_pipe sign-off 3
===================

The partition's layout is that of run ``cls_pipe_signoff_2``. This whole run
(``signoff run signoff/cls_pipe.toml -j 6``) was made again after the testbench changes that draw
each random number in a statement of its own and end a test at the limit of any wait. The bench,
coverage and mutants checks ran on the new testbench, and every other check on the same layout.

.. code-block:: text

   PASS  bench        4 of 4 items passed
   PASS  coverage     3 of 3 items passed, 214 s
   PASS  ir           2 of 2 items passed, 287 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cls_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The figures equal those of ``runs/signoff.csv``: setup +28.5 ps at SS, hold +9.0 ps at FF, power
122.4 mW, IR drop 0.435% on VDD and 0.423% on VSS. The DRC deck judged 66 of 330 windows.
