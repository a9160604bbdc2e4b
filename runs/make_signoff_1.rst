make signoff 1
==============

``make signoff`` was run in a fresh clone of commit ``a621545``, with an empty build folder and a
plain environment, on 8 threads for the layout flow. It took 44 minutes and exited 0.

.. code-block:: text

   SIGNOFF PASS cls_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS ermera_cls: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SCAN SHIFT PASS: 8 chains
   SCAN SHIFT PASS: 72 chains
   check_top_floorplan: 0 failures
   ir_sum: both rails within the limit
   flat: PASS
   budgets: PASS
   netlist latency: PASS, every instance 27 cycles in RTL and netlist
   bus_plan: wrote doc/bus_plan.rst

The rebuilt layouts equal those of the signed-off runs: the partition's netlist, SPEF and views,
and the top's DEF, netlist and SPEF have the same content as in runs ``cls_pipe_signoff_3`` and
``ermera_cls_signoff_5`` (the GDS files differ only in their time stamps). The top's record check
passed against ``runs/signoff.csv``, and the regenerated bus plan and bump sources equal the
committed files.
