cls_pipe sign-off 2
===================

The top's first whole sign-off (run ``ermera_cls_signoff_1``) found 114 markers of M4.S.2 inside
every partition copy. Each lies between the M4 pad of a supply VIA45 and the wire on an SRAM signal
pin, 30 to 33 nm apart end to end, where the deck asks for 40 nm.

Cause
-----

An SRAM's M4 supply rails stop 48 nm inside its pin edge, and every 2.304 um a signal pin shares
a track with a rail. Where one of the partition's M5 straps crosses the rail right at the pin edge,
the SRAM grid drops a via there. With the straps' 5.4 um pitch this happens at the pin edges of
the SRAMs at x = 16.0 and 167.4 um (levels 0, 3 to 5 and 8, and the range table). The router's
own rules accept the gap, and the partition's first run (``cls_pipe_signoff_1``) sampled none of
these places, since the deck runs on 66 of the partition's 330 windows.

Fix
---

The supply ECO stage now takes out every supply via whose M4 pad comes within 50 nm of an SRAM
signal pin on the same track, and fails if one is left. The rail keeps the vias of the other
straps that cross it.

.. code-block:: text

   eco: 54 supply vias within 50 nm of an SRAM signal pin taken out, 0 left

Result
------

The whole run (``signoff run signoff/cls_pipe.toml -j 8``) gave ``SIGNOFF PASS cls_pipe: 28
passed``. Its figures equal run ``cls_pipe_signoff_1`` (record passes 17 of 17 items), since the
ECO removed supply vias only.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 358 s
           note: the deck ran on 66 of the die's 330 windows; --seed draws others
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cls_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The DRC deck judged a sample of windows only. Two more draws of windows (``--only drc --seed 2``
and ``--seed 3``) passed as well.
