Model responses 1
=================

The reference model's output step still followed the decoder of release 2.0. It withdrew
``cfg_out_valid`` in the cycle after every offer and offered a refused beat again two cycles later,
it took a status read's word when the read header was dispatched on ``cfg_in``, and it gave the
top's own packet only the flags set when the packet started. Its self-test checked that rule
("cfg_out_valid never high in two cycles in a row", "beat not taken offered again unchanged two
cycles later", and in the derivative's parameters "header not taken offered again every two
cycles"), so a read with ``cfg_out_ready`` low for 60 cycles showed the header in every second
cycle and the self-test passed.

Commit ``48152e6`` brings the model to the interface specification (Responses and Status word).
A beat stays on offer until it is taken, and ``cfg_out_valid`` is low in the cycle after. A status
read's word is taken in the cycle after its header is taken, in which the decoder loads its data
beat. The own packet's word is taken in the cycle in which its header is first offered, with the
flags set then and every flag that rose since the last packet, and the packet's request clears
there, so a flag that rises later sends a packet of its own. The three old-rule checks are stated
as the current rule, and two checks were added for the status words: the credits of a write sent
just before a status read, returned while the header is refused, and a stall flag that rises and
clears while the own packet waits behind a refused read response.

Self-test (``python3 model/cls_model.py --self-test``), both parameter sets:

.. list-table::
   :header-rows: 1

   * - Output step
     - Checks
     - Result
   * - Release 2.0's, with the old checks (commit ``69806ac``)
     - 117
     - 117 passed
   * - Release 2.0's, with the new checks (a copy outside the repository)
     - 120
     - 115 passed, 5 failed
   * - Current, with the old checks (before the checks were restated)
     - 117
     - 114 passed, 3 failed
   * - Current, with the new checks (commit ``48152e6``)
     - 120
     - 120 passed

The five failures on release 2.0's output step:

.. code-block:: text

   beat not taken stays on offer, unchanged, until taken      FAILED
   cfg_out_data 0 with valid low, but after a take            FAILED
   status read word holds the credits at its header's take    FAILED seen ['0xa58e000000020001', '0x4444434400000000']
   own packet word keeps a flag that cleared before its offer FAILED seen [..., '0xa58e00000fff0000', '0x4444444400000000']
   large: header not taken stays on offer until taken         FAILED

``make vectors-check`` and ``make vectors-check-large`` pass: the lookup vectors come from the
lookup part alone and equal ``tests/cases/cls_vectors_eco1.hex`` and
``tests/cases/cls_vectors_large.hex`` after their first lines.

Not checked: the model was not simulated against the RTL on ``cfg_out``. Its request and return
delays are its own, so its cycles of a response's arrival are not the decoder's, and the RTL's
offers and status words rest on the testbench's runs (run ``bench_responses_1``). No RTL, layout
or sign-off figure changed.
