Release rebuild 1
=================

Release 1.2's layouts were rebuilt from its release commit, to show that releases 1.1 and 1.2 stay
buildable after release 2.0 took their place in main. The commit ``7755476`` was cloned into an
empty folder under ``/var/cache`` with an empty build folder and an empty ``HOME``, and its layout
targets were run with their own defaults (8 threads for the partition, 4 for the top):

.. code-block:: text

   make gds-ermera_cls-eco1 synth-cls_pipe-eco1

That builds release 1.1's partition and top to GDS, applies ECO 1 to the partition's routed
database and merges the top's GDS with the changed partition. It took 3 minutes 42 seconds and
ended with exit status 0. Every database came out with its released sha256:

.. list-table::
   :header-rows: 1

   * - Layout
     - DEF
     - Netlist
     - SPEF
   * - Release 1.1's partition (``build/cls_pipe/final``)
     - ``418cbf928782``
     - ``c0f4383c4e81``
     - ``57f7d71f2220``
   * - Release 1.1's top (``build/ermera_cls/final``)
     - ``51b253b16a74``
     - ``7134b0ebe45d``
     - ``aa816f848c2e``
   * - Release 1.2's partition, ECO 1 (``build/cls_pipe/eco1/final``)
     - ``a8f03506f24b``
     - ``f423a3a76799``
     - ``93c92e6a21d2``

Only the layouts were built, and no sign-off ran. Sign-off in that checkout now fails its lock
check, because the locked limits hold release 2.0's power goals and the locked testbench is
release 1.2's: ``signoff lock`` there reported ``LOCK FAIL`` with 7 of 9 locked files changed.
Release 1.1's databases come from the same build, since release 1.2 keeps them as its start. Its own
release commit ``d695dff`` was not built in this run.
