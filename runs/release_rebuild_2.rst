Release rebuild 2
=================

The large-table derivative is built from release 2.0's RTL units with parameters, so release 2.0
must still come out of them unchanged: sign-off holds its committed views equal to the rebuilt
ones, and the bus plan and integration tables describe its routed top (design review, finding
D3). This run checks that at the derivative's first commits, before any derivative layout.

Synthesis
---------

``make release-netlists`` synthesizes both levels from ``rtl/`` with release 2.0's parameters,
the partition as the layout flow does and the top against the committed slow view of the
partition, and compares each netlist's sha256 with release 2.0's netlists of run
``make_signoff_8``. At commit ``cd0334d`` it passed:

.. code-block:: text

   release-netlists: 327da00f7cf300fff3c5a45bbd5d744ca4e0771efafd64e42b1eb4376ff6bc4f  build/release_netlists/cls_pipe/cls_pipe.v
   release-netlists: 74fec9b3264b8d9d05c16b16be4c9cf112935ac04af02d75b95335d11581907a  build/release_netlists/ermera_cls/ermera_cls.v
   release-netlists: PASS, both netlists equal release 2.0's byte for byte

The top's netlist is the same against the committed view and against the routed partition's own
slow view of ``make_signoff_8``. The check runs in CI.

It was seen failing on a copy of ``rtl/`` in which level registers ``address_valid`` were renamed
``address_live`` (``make release-netlists RTL_DIR=COPY``):

.. code-block:: text

   build/renamed/release_netlists/cls_pipe/cls_pipe.v: FAILED
   sha256sum: WARNING: 1 computed checksum did NOT match
   release-netlists: FAIL, synthesis of /var/cache/ermera/s10/renamed/rtl differs from release 2.0's netlists

A first copy renamed ``walk_row``, a net that synthesis folds into the adder, and that copy
passed, since the netlist names no such net. The check compares netlists, not sources, so a
renamed net that no cell or wire of the netlist keeps is not a change to it.

Layouts
-------

Commit ``cd0334d`` was cloned into an empty folder under ``/var/cache`` with an empty build folder
and an empty ``HOME``, and release 2.0's layout targets ran with their own defaults (8 threads for
the partition, 4 for the top):

.. code-block:: text

   make views-cls_pipe final-ermera_cls

It ended with exit status 0 after 242 seconds. Every database came out with release 2.0's sha256:

.. list-table::
   :header-rows: 1

   * - Level
     - DEF
     - Netlist
     - SPEF
   * - ``cls_pipe`` (``build/cls_pipe/final``)
     - ``9d5178ca1302``
     - ``43835ae673d2``
     - ``a5491d4e583e``
   * - ``ermera_cls`` (``build/ermera_cls/final``)
     - ``61029252514b``
     - ``073de1087ced``
     - ``53c4dda87e71``

So release 2.0's views, bus plan and integration notes stay as released, and release 2.0 is not
laid out or signed off again. Only the layouts were built in this run; no sign-off ran.
