Release rebuild 3
=================

The derivative's clock tree, routing and ECO stages share flow scripts with release 2.0, which
now take a setting for the derivative with release 2.0's value as the default: the SRAM clock
gate hook's SRAM masters, the trunk balance's partition name and insertion allowance, the supply
ECO's output database and the top ECO's last setup margin. The read-back's groups also follow a
parameter. Release 2.0's layouts must still come out unchanged, so each commit that changed one
of them was checked out into a clean clone with an empty HOME and rebuilt with::

   make views-cls_pipe final-ermera_cls

.. list-table::
   :header-rows: 1

   * - Commit
     - What it changed for both designs
     - Time
   * - ``9c2132f``
     - SRAM masters of the clock gate hook, partition name of the trunk balance
     - 199 s
   * - ``d3265d9``
     - insertion allowance of the trunk balance
     - 183 s
   * - ``15824aa``
     - read-back groups by parameter, supply ECO's output, top ECO's last margin
     - 201 s

Each rebuild gave release 2.0's sha256 at both levels:

.. code-block:: text

   9d5178ca1302  build/cls_pipe/final.def
   43835ae673d2  build/cls_pipe/final.v
   a5491d4e583e  build/cls_pipe/final.spef
   61029252514b  build/ermera_cls/final.def
   073de1087ced  build/ermera_cls/final.v
   53c4dda87e71  build/ermera_cls/final.spef
   327da00f7cf3  build/cls_pipe/synth/cls_pipe.v
   74fec9b3264b  build/ermera_cls/synth/ermera_cls.v

``make release-netlists`` passed on the RTL of ``14b5762`` as well. No sign-off ran in these
clones; release 2.0's sign-off from main is run ``make_signoff_10``.
