In release 1.2, ECO 1 took seven spare gates of ``spare_channel_2_0`` for the range table and the
same seven of ``spare_channel_1_0`` for the exact table, in every partition copy. The registers
have only QN, so the gates worked on inverted priority bits and an inverted hit.

.. list-table:: Spare gates used by ECO 1 in each of the two clusters (release 1.2)
   :header-rows: 1

   * - Spare
     - Cell
     - Inputs
     - Output
   * - ``nand2_0``, ``nand2_1``
     - ``NAND2x1_ASAP7_75t_L``
     - Priority bits 24 and 25, 26 and 27
     - OR of each pair
   * - ``aoi21_0``, ``aoi22_0``
     - ``AOI21x1_ASAP7_75t_L``, ``AOI22x1_ASAP7_75t_L``
     - Priority bits 28 and 29, 30 and 31, the other inputs tied low
     - OR of each pair
   * - ``nor2_0``, ``nor2_1``
     - ``NOR2x1_ASAP7_75t_L``
     - The four pair ORs
     - Priority [27:24] is 0, priority [31:28] is 0
   * - ``mux_0``
     - ``AO22x1_ASAP7_75t_L``
     - Both zero flags and the hit, twice
     - Inverted valid, in place of the inverted hit at every merge pin

From release 2.0 the merge is synthesized from the RTL, so these 14 gates are spares again. Every
cluster keeps its name, place and kinds, as the table of spare cells above gives them.
