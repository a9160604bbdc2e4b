Four-state 1
============

The requirements ask ``make signoff`` for a short four-state simulation in which no control output
is unknown after reset. The target ``bench-fourstate`` ran ``+test=smoke`` in the four-state
simulator and trusted the bench's last line, and no list of own checks named it. The bench itself
flagged an unknown ``cfg_in_ready`` or ``cfg_out_valid`` and, through its value checks, an unknown
``resN_valid`` or ``resN_kind``, but it looked at no partition output, and nothing showed that such
a check had run.

The check is now a module of its own, ``tb/cls_fourstate_check.sv``, bound into the bench's top
and, through a second module, into every partition. The top's part watches ``resN_valid``,
``resN_kind``, ``cfg_in_ready`` and ``cfg_out_valid`` from the fifth edge after ``rst_n`` falls to
the end of the run, and each partition's part watches ``res_valid``, ``res_kind``, ``cfg_credit``
and ``cfg_rsp_valid`` from its third edge with ``rst_n`` low. Each copy prints one summary, and the
target passes only with the simulator's exit 0, ``BENCH PASS`` and nine passing summaries. It stops
after 300 s. ``make signoff`` runs it for release 2.0's top (``bench-fourstate-release``) and the
derivative's (``bench-fourstate-large``), and ``make ci`` runs both (``ci-fourstate``).

Results on the RTL of commit ``4cb9553``:

.. list-table::
   :header-rows: 1

   * - Design file
     - Edges checked
     - Summaries
     - Target's time
   * - ``design.json``
     - 4,292 (edges 6 to 4,297)
     - 9 of 9 pass
     - 4.2 to 7.8 s
   * - ``designs/ermera_cls_large.json``
     - 4,877
     - 9 of 9 pass
     - 4.0 to 7.6 s

The partitions' design files name the top's bench, so their runs would repeat these, and the
partition check bound into every copy covers their outputs.

Seen failing on copies of the RTL outside the repository:

.. code-block:: text

   decoder's out_full without reset, both tops:
     edge 10: cfg_in_ready is x after reset        8 of 9 summaries pass, exit 1
   cls_update's in_flight without reset, both tops:
     u_pipe0 ... edge 54: cfg_credit is x after reset

The bench's own checks saw the second fault only at edge 1,075, through the top's outputs. A
missing simulator, a time-out of 0.1 s and a wrong count of summaries each failed the target.

Not covered: ``scan_out``, which the RTL ties to 0 because the chains are stitched in layout, the
data outputs, which the bench's value checks cover, and the netlists, which this run does not
simulate in four states.
