Bench responses 1
=================

A management block that raises ``cfg_out_ready`` a cycle after it sees a valid beat never took a
response from either top. The decoder took ``cfg_out_ready`` into a register only, withdrew every
beat in the cycle after its offer, and offered a refused beat again two cycles later, always in the
same phase, so a receiver that was ready in the other phase, or in each cycle after a valid one,
stopped the channel for good. The top's own status packet also loaded the live status word once
the decoder saw its header taken, so a flag that cleared while the packet waited was missing from
it. Commits ``6cc7d60`` and ``4cb9553`` mend both (interface specification, Responses and Status
word).

Both benches now check the specification's rule, and three runs were added to each:
``test=alternate`` (ready in every other cycle, both phases), ``test=follow`` (ready only in the
cycle after valid was high) and ``test=packet`` (the status packet's word, a later flag's own
packet, and a flag that rose and cleared behind a refused read).

On the decoder of commit ``dd795b2``, in a copy of the RTL, all three fail on both tops:

.. code-block:: text

   alternate  edge 153: beat a59d000000050001 not taken was not offered again unchanged in the
              next cycle: valid 0        (time-out at edge 20411, the response never taken)
   follow     edge 60: the same for a59d000000010000        (time-out at edge 445)
   packet     edge 1085: the same for the packet header a58e00000fff0000
              edge 1192 (+verbose): status packet word 4444444400000000, expected 4444444300010000

On the current RTL every run of ``design.json``, ``designs/ermera_cls_1g3.json`` and
``designs/ermera_cls_large.json`` passes, and so do the three new runs and the derivative's extra
runs, in 24 to 98 ms each. The new runs also pass in the four-state simulator.

Faults made in copies of the decoder, against all 15 runs of the release top:

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs failed
   * - A refused beat withdrawn for a cycle
     - 8: both lookup runs, config, framing, stall and the three new ones
   * - ``cfg_out_valid`` left high in the cycle after a taking
     - all 15
   * - ``cfg_out_data`` forced to 0 while valid is low
     - all 15
   * - A refused beat taken as taken
     - the same 8
   * - A data beat offered one cycle late
     - all 15
   * - The live status word loaded when the packet is taken
     - ``test=packet``: word 4444444400000000, expected 4444444300010000
   * - A later flag kept in the waiting packet
     - ``test=packet``: the second packet never comes
   * - The word given only the flags set at the first offer
     - ``test=packet``: word 4444444400000000, expected 4444444400100000

Sign-off's bench, mutants and coverage checks (``--only bench,mutants,coverage``), on a copy of main
with the new runs registered:

.. list-table::
   :header-rows: 1

   * - Top
     - Lines
     - Branches
     - Mutants
     - Control mutants
   * - ``ermera_cls``
     - 344 of 344
     - 108 of 108
     - 30 of 30
     - 20 of 20
   * - ``ermera_cls_large``
     - 386 of 386
     - 127 of 127
     - 30 of 30, 1 set aside
     - 19 of 20 (control 93, listed in ``tb/pending``)

The design files already hold the sign-off command's limit of twelve runs, so the new runs stand in
``signoff/ermera_cls_bench.toml`` and ``signoff/ermera_cls_large_bench.toml`` as extra runs of the
coverage and mutants checks; ``make bench`` does not run them. Not checked by a run: the E+1028 of
a read to a starved instance, and that a beat taken at the edge before the packet's first offer
waits. ``ermera_cls_1g3`` was not run through sign-off's function checks here.
