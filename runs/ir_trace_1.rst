IR trace 1
==========

The top's static drop at 1.2 GHz power rose from 0.606% (VDD) and 0.659% (VSS) in release 1.0
to 0.733% and 0.820% in release 1.1, with the worst cells among the stations of rows 3 and 1.
Both hot spots lie in the west station fence, the 5.4 um wide strip of the spine beside the
partitions, where one of the reserved M6 bands crosses the spine. The grid is the same in both
layouts but for 52 VSS via arrays at the partitions' edge, and the rise comes from more current
in those bands.

Runs
----

No valid IR data of release 1.0 was on disk, so its power and IR checks were run again. The
release 1.0 build holds the layouts of run ``make_signoff_2``, whose top DEF, netlist and SPEF
have the sha256 ``bee07f6f8c57``, ``28973188e184`` and ``9b1995a4926e``, and whose partition's
have ``8bbe9a6575e8``, ``d3226268fefc`` and ``6c1e3a438e95``. The partition's ``final/cls_pipe.gds``,
which the ``[[macro]]`` entry reads, equals its final GDS, and the partition report beside it
comes from the partition's release 1.0 sign-off on the same DEF. Release 1.0's configuration has
no ``build_dir`` variable, so the checkout's ``build`` was a link to that build. Release 1.1's
figures come from the top's 1.2 GHz run of ``make_signoff_3`` (top DEF ``51b253b16a74``).

.. code-block:: text

   git worktree add CHECKOUT 98768ba                 # build -> the release 1.0 build
   signoff run signoff/ermera_cls.toml --only power,ir -j 4 --out R10_IR
   python3 scripts/ir_hotspots.py --before R10_IR --after BUILD/signoff_ermera_cls \
       --before-def R10_BUILD/ermera_cls/final.def --after-def BUILD/ermera_cls/final.def \
       --spine 219.942:266.382 --spot "row 3:219.942:250:125:150" --spot "row 1:219.942:250:425:450"

The sign-off run took 7.5 minutes and gave release 1.0's figures exactly (990.7 mW, 0.606% and
0.659%), and the worktree was removed afterwards. ``scripts/ir_hotspots.py`` reads both runs'
instance powers, the power lists and source points of their IR scripts, their voltage tables and
the special nets of both DEFs. It fails on a missing or unparsed input, and where the worst node
of a voltage table differs from the report's.

.. code-block:: text

   PASS  power        3 of 3 items passed, 58 s
   PASS  ir           2 of 2 items passed, 450 s
   drop/VDD  0.606 % (at most 2.5), 4.24 mV at clkbuf_leaf_2_clk_north (195.588, 609.39)
   drop/VSS  0.65929 % (at most 2.5), 4.62 mV at clkbuf_0_clk_stations_3 (224.856, 131.76)
   ir_hotspots: only before: VSS via6_7_210_288_4_3_78_78 x52, 12 V6 cuts each, at x 217.833
   ir_hotspots: only after: VSS via6_7_207_288_4_2_78_78 x52, 8 V6 cuts each, at x 217.831
   ir_hotspots: straps that differ between the layouts: 0
   ir_hotspots: row 3 VDD 25 um window: 525.2 -> 679.2 uW, local drop over current 4.46 -> 4.50 ohm (+1%)
   ir_hotspots: row 1 VSS 10 um window: 216.9 -> 268.6 uW, local drop over current 11.33 -> 11.55 ohm (+2%)

Before and after
----------------

Each drop is the worst node of its area. The background is the least drop of any spine node
within 25 um of the worst cell's height. The band's edges give the mean drop of the nodes beside
the two M6 straps that bound the band, taken at the worst cell's height, and the M5 figures are
the nodes at the two M5 straps on the worst cell's rail.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``ir_trace_1``)
     - Release 1.1 (``make_signoff_3``)
   * - Worst VDD drop of the top
     - 4.24 mV, ``clkbuf_leaf_2_clk_north`` in the north zone
     - 5.13 mV, ``g_row[3].u_station.key_word[19]``
   * - Worst VSS drop of the top
     - 4.62 mV, ``clkbuf_0_clk_stations_3``
     - 5.74 mV, ``g_row[3].u_station.result_word[37]``
   * - Row 3, VDD drop at the background, the band's edges, the M5 straps and the worst cell
     - 0.76, 2.14, 3.20 to 3.26, 4.10 mV
     - 0.77, 2.46, 4.22 to 4.57, 5.13 mV
   * - Row 3, the same for VSS
     - 0.47, 2.91, 3.80 to 3.88, 4.62 mV
     - 0.47, 3.08, 4.90 to 5.14, 5.74 mV
   * - Row 1, worst VDD and VSS
     - 3.91 mV (``clkbuf_leaf_16_clk_stations_1``), 3.98 mV
     - 4.99 mV (``clkbuf_1_1__f_clk_stations_1``), 4.89 mV
   * - Each partition, and the top's own cells
     - 122.4 mW, 11.51 mW
     - 122.55 mW, 11.97 mW
   * - Clock buffers within 12.5 um of row 3's worst cell
     - 9, LVT (2 BUFx12, 7 BUFx8), 139.9 uW
     - 10, SLVT (2 BUFx16f, 1 BUFx12, 7 BUFx8), 177.1 uW
   * - Flip-flops within 12.5 um of row 3's worst cell
     - 181, 328.1 uW
     - 208, 436.5 uW
   * - Load on the worst cell's rail between its M5 straps, row 3 and row 1 (VDD)
     - 29.8 uW, 21.4 uW
     - 38.3 uW, 41.5 uW
   * - 5 um tile of row 3's worst cell (x 219.9 to 224.9 um, y 130 to 135 um)
     - 96.6 uW
     - 158.0 uW
   * - 25 um tile of it (x 219.9 to 244.9 um, y 125 to 150 um)
     - 494.2 uW
     - 647.2 uW
   * - 5 um tiles of the spine with load, median
     - 5.4 uW
     - 5.8 uW
   * - Hold buffers and spare cells in the spine
     - 326.7 uW, none
     - 212.6 uW, 47.5 uW

Cause
-----

Over most of the spine the top's M6 straps lie 5.4 um apart per rail. The reserved M6 bands keep
the top's metal off M6 edge to edge, so each band leaves the spine with no M6 strap over 21.6 um
(27.0 um for VDD in row 1). Inside a band the cells' current runs along the 120 nm M5 straps,
5.4 um apart, to the band's edges. Row 3's worst cells sit 16.7 um above their band's lower edge,
and row 1's worst VDD cell 21.5 um. Two adjacent 5 um tiles at the west edge of row 3 show the
effect. The one inside the band draws 158.0 uW and drops 5.13 mV, and the one north of it, across
the band's edge, draws 162.3 uW and drops 3.91 mV. The VDD sources lie on M9 0.5 um from row 3's
worst cell and the VSS sources 21.4 um from it, in both layouts, so the distance to the sources
is not the cause.

No strap differs between the layouts, and the only via arrays that differ are VSS V6 arrays
along the west partitions' east edge. The partition's outline is 3 nm narrower, so the M7 strap
at x 218.0 um overlaps its M6 pins by 207 nm instead of 210 nm, and 52 arrays at x 217.83 um
lost a column of cuts (8 instead of 12), while 28 at x 217.76 um kept their 4. The partitions'
VSS nodes moved by at most 0.013 mV, and the spine's VSS background near row 3 by -0.002 mV. The
partitions draw 0.12% more, and the VDD background rose by 0.010 mV.

In row 3 most of the extra drop lies on the M5 straps inside the band (0.85 mV of VDD's 1.03 mV
and 1.00 of VSS's 1.12 mV). The band's edges took 0.32 and 0.17 mV more, and the rail slightly
less. The current within 12.5 um of the
worst cell rose from 525.2 to 679.2 uW for three reasons. Repair at 769.2 ps gave 43 of the
window's flip-flops an SDFHx4 SLVT cell, 28 ``response_data`` and 15 ``result_word`` registers,
which launch row 3's hops north. The placement moved 44 flip-flops into the window, from y 119.8
to 130.0 um on average, and 17 out of it. The rebuilt SLVT tree put a BUFx16f branch buffer
(24.8 uW) on the worst cell's rail, where release 1.0 had its BUFx12 LVT root buffer (20.4 uW),
among SLVT leaf buffers that draw more than the LVT ones did. In row 1 the worst cell is the
tree's BUFx16f SLVT branch buffer itself (26.4 uW), and the load on its rail doubled, so more of
the extra drop lies on the rail (0.36 mV of VDD's 1.08 mV).

A drop is proportional to the local current for a given grid as long as the current keeps its
spread within the window. In row 3 the local drop (worst less background) over the current within
25 um of the worst cell is 4.46 and 4.50 ohm (VDD) and 5.54 and 5.59 ohm (VSS), within 1%, so the
extra drop divides as the extra current does. At 50 um the ratio drifts by 11% and 8%, and at
10 um by 17% and 19%. In row 1 the extra current sits close to the worst cell. The ratio holds
within 8% (VDD) and 2% (VSS) in a 10 um window and within 4% and 5% in a 5 um one, against 21% and
12% at 25 um. Each contributor below is its extra current in the window times the mean ratio. The
shift term is the change of the ratio times the mean current, and it stays small only where the
approximation holds.

.. list-table::
   :header-rows: 1

   * - Extra drop, mV
     - Row 3 VDD (25 um)
     - Row 3 VSS (25 um)
     - Row 1 VDD (10 um)
     - Row 1 VSS (10 um)
   * - Flip-flops with a new cell
     - +0.374 (+58.4 uW)
     - +0.444
     - +0.046
     - +0.051
   * - Flip-flops moved into the window, less those moved out
     - +0.314 (+49.1 uW)
     - +0.394
     - +0.164
     - +0.158
   * - Clock buffers
     - +0.238 (+37.2 uW)
     - +0.168
     - +0.436 (+30.1 uW)
     - +0.492
   * - Repair buffers
     - +0.078 (+12.3 uW)
     - +0.097
     - +0.169
     - +0.158
   * - Hold buffers
     - -0.028 (-4.3 uW)
     - -0.034
     - -0.044
     - -0.044
   * - Spare cells
     - 0
     - 0
     - 0
     - 0
   * - Other cells, flip-flops with their old cell among them
     - +0.009
     - +0.011
     - +0.022
     - +0.030
   * - Current shifted within the window
     - +0.034
     - +0.045
     - +0.279
     - +0.077
   * - Background (partitions and the far spine)
     - +0.010
     - -0.002
     - +0.009
     - -0.014
   * - In all
     - +1.030
     - +1.124
     - +1.080
     - +0.908

In row 3 the repair at 769.2 ps (flip-flops with a new cell and repair buffers) explains 0.45 mV
of VDD's 1.03 mV and 0.54 mV of VSS's 1.12 mV, the flip-flops that the placement moved into the
band 0.31 and 0.39 mV, and the SLVT clock tree 0.24 and 0.17 mV. In row 1 the clock tree explains
0.44 and 0.49 mV, 40% and 54%, and most of VDD's shift term is the same branch buffer on the worst
cell's rail. Fewer hold buffers lowered the drop by 0.03 to 0.04 mV, and the spare cells draw no
current within these windows. The window's flip-flops that kept their cell draw 0.9 uW more in
all, so the SLVT clock edges add little at the flip-flops themselves.

Fix
---

Nothing was changed. Each fix below would work on its own, and its gain is an estimate from the
same proportionality, without a new IR run.

- Keep the stations' high-current cells out of the bands. A partial placement blockage over the
  bands inside the station fences, with the branch buffers placed outside them, would move the
  load to where M6 straps lie 5.4 um apart, as in the tile north of row 3's band (3.91 mV at
  162.3 uW). The station hops must then be timed again at 769.2 ps.
- Spread the station's clock buffers. At the window's ratio the ten clock buffers within
  12.5 um of row 3's worst cell account for about 1.1 mV of its VDD drop, and their rise since
  release 1.0 for 0.17 to 0.24 mV. Moving the branch buffer off the worst cell's rail and the
  leaves along the fence would take part of that. In row 1, where the branch buffer is the worst
  cell, moving it alone would take about 0.4 mV at the 10 um window's ratio.
- Add a strap. M6 must stay out of the bands, but a second M5 strap of each rail between the
  existing ones inside the bands would halve the resistance of the M5 run, which carries about
  1.9 mV of row 3's worst drop on both rails, so about 1 mV. It costs spine M5 tracks, which carry
  the spine's vertical buses.

The V6 arrays at x 217.83 um would regain their third column if the M7 strap there moved 3 nm
west, but they account for less than 0.02 mV, so no via change is needed.

Not checked
-----------

No layout was changed and no IR run was made on a fix, so the fixes' gains are estimates. The
voltage tables give one node per instance, so the M5 figures come from the nodes nearest the
straps and the band's edges from nodes within 0.4 um of the M6 straps. Why the placement moved
row 3's flip-flops north was not traced. The 1.3 GHz sign-off (``ermera_cls_1g3``, 0.792% and
0.882%) runs on the same layout and was not traced. Power rests on the SRAM's typical-only view
and on activity without cell delays, as in every sign-off run.
