Compact derivative
==================

The compact derivative lays revision 2 out again at the 800 MHz grade in an
outline about 10% smaller (``doc/plan.rst``, Compact derivative). This
record gives the runs that shaped it and the figures of the release run.

- ``compact_1``: the first compact top, on the released top grid, with
  base layers of its own (top digest ``773235bc97fefe3a``).
- ``compact_2``: the compact top with its grid sized from the drop and
  the VDD_AON strap ends pulled back; its digests are the committed ones
  in ``signoff/base/*_compact.digest``.
- ``release_1_5``: the release run, from a clean checkout with an empty
  build folder (``runs/release_1_5.rst``). Both compact levels gave the
  committed digests again, so its layouts are ``compact_2``'s, and every
  layout figure below that names ``release_1_5`` was also read in
  ``compact_2``. A second clean build at four layout threads gave the same
  digests as well.

Outline
-------

The outline follows from the first compact synthesis of revision 2, 13,437
cells in the partition and 6,266 at the top, and the rows that they need at
66%, with each level's growth from the scan netlist to placement counted as
in the released levels (``doc/plan.rst``, Outline).

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Logic to place, scan swap and spares in
     - 2,751.6 um2
     - 424.7 um2 in the west column
   * - Rows needed at 66%
     - 4,419.3 um2
     - a 4.27 um strip beside the west column's SRAM stack
   * - Derived
     - width 59.454 um at the fixed height of 149.58 um
     - west column 42.336 um, control column 6.48 um
   * - Taken
     - 59.184 x 149.58 um, 8,852.7 um2 (goal at most 8,900)
     - 308.880 x 169.830 um, 52,457.1 um2 (goal at most 52,500)
   * - Released 800 MHz
     - 66.096 x 149.58 um, 9,886.6 um2
     - 340.848 x 169.830 um, 57,886.9 um2

The derived width rounds up on the 0.432 um outline grid to 59.616 um,
8,917 um2, over the goal, so the floorplan stage takes 59.184 um, the widest
grid width within it. Channels stay 4.32 um.

First placement
---------------

Partition, run ``release_1_5`` (the same in ``compact_2``), slow corner
with the scan flops (5,158 ``SDFHx1``), the 265 clock gates, 5% OCV derate
and 38 ps of setup uncertainty, ideal clocks:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Cells
     - Cell area (um2)
     - Utilization
   * - Global placement
     - +72.9
     - +16.0
     - 16,044
     - 2,892.0
     - 66.3%
   * - Detailed placement
     - +81.9
     - +15.5
     - 15,936
     - 2,894.3
     - 66.3%

The worst setup path runs from ``commit_ready`` through a 48-load buffer
to the commit queue's head data, as in the released partition.

The cut narrows the rows west of the staging stack, which all 1,024 data
pins of the two staging SRAMs face, from 26.8 to 19.9 um. ``make
GRADE=compact partition-congestion`` routes the first placement globally
twice (``scripts/route_congestion.tcl``), run ``release_1_5`` (the same
in ``compact_2``):

.. list-table::
   :header-rows: 1

   * - Route
     - Compact partition
     - Released partition
   * - First routes, no rip-up round: overflow
     - 341 tracks on 287 gcell edges, 209 tracks on 169 edges in the band
       west of the stack (x 0.86 to 25.06, y 49.06 to 143.62 um); tightest
       area 160% at (25.1, 98.0) um, on the SRAMs' pin edge just east of
       the band; 8.0% of the die above 100%
     - 1,131 tracks, 488 in the band
   * - Full global route: overflow
     - none
     - none
   * - Full global route: tightest area
     - 117% of what detailed routing can fill, in the band
     - 118%
   * - Full global route: die above 100%
     - 5.5%
     - 4.4%

Nothing changed after the first placement: the overflow of the first routes
was lower than the released partition's, the full route ended clean, and
the routed partition has no router violation. Macro order and orientation,
pin order, keep-outs and the queue band are the released ones.

The top's first placement (``release_1_5``), same conditions: setup +79.5
ps and hold +19.3 ps at global placement, 10,793 cells at 66.7%; after
detailed placement +94.2 ps, 10,689 cells at 66.6%.

Bump map and drop
-----------------

Six bump columns on the 50 um pitch fit the 308.88 um die, so the released
east column of sites, all VSS, is lost: 10 VDD_SHD, 2 VDD_AON and 12 VSS
bumps against the released 10, 2 and 16 (``flow/grades/compact_bumps.csv``,
``doc/plan.rst``, Bump map).

.. list-table:: Drop at the top at 1.0 times, sign-off ``ir`` (at most 1.6%)
   :header-rows: 1

   * - Run
     - Top grid
     - VDD_AON
     - VDD_SHD
     - VSS
   * - ``compact_1``
     - released straps
     - 1.25%
     - 1.25%
     - 1.80%, in the middle of ``u_partition2``
   * - ``compact_2``, ``release_1_5``
     - sized from the drop
     - 1.02%
     - 1.19%
     - 1.34%

On the first grid VSS missed by 0.2 points, 75 um from its bump rows at
the partitions' north and south edges, since the four sites lost were all
VSS. The straps were then sized again on the same layers with the sizes
that carried the 1 GHz grade's VSS from 1.74% to 1.48% (``runs/grade_ir.rst``):
VSS on the mesh's empty M9 tracks over the partitions, VDD_AON on its empty
M8 tracks, the columns' strip straps carried across the partition row, and
M7 over the partitions 0.608 um wide every 1.664 um. On the narrower row
eleven new VDD_AON M8 strap ends stood 0.884 um from the control column's
VSS straps on the same tracks, and the grid step pulls them back to the
1.0 um wide-metal spacing (``trim_strap_ends``).

.. list-table:: Drop per rail, run ``release_1_5``
   :header-rows: 1

   * - Rail
     - Partition at 1.0 times (at most 0.8%)
     - Top at 1.0 times (at most 1.6%)
     - Both levels at 1.25 times (at most 3%)
     - Bumps
   * - VDD_SHD (the partitions' VDD)
     - 0.476%
     - 1.19%
     - 2.08%
     - 10
   * - VDD_AON
     - none
     - 1.02%
     - 1.27%
     - 2
   * - VSS
     - 0.461%
     - 1.34%
     - 2.26%
     - 12

The 1.25 times figures come from ``check-ir-rails``, the sum of the top's
and the partition's drop on each rail scaled to 1.25 times the workload's
power.

Lag window and the ready pins
-----------------------------

The window is set before the top's first tree from the compact partition's
own routed fast view on the top's placement (``make GRADE=compact
ready-lag-estimate``, ``doc/plan.rst``, Clock lag window and the ready
pins). Run ``release_1_5``, equal to ``compact_2``:

.. list-table:: Estimate on the top's placement
   :header-rows: 1

   * - Pin
     - Port to pin (ps)
     - Hold asked (ps)
     - View insertion (ps)
     - Hold plus lag (ps)
   * - ``u_partition0/commit_ready``
     - 29.6
     - +91.3
     - 142.6
     - +80.9
   * - ``u_partition1/commit_ready``
     - 27.6
     - +91.7
     - 142.6
     - +78.5
   * - ``u_partition2/commit_ready``
     - 31.5
     - +90.7
     - 142.6
     - +83.4
   * - ``u_partition3/commit_ready``
     - 30.6
     - +91.0
     - 142.6
     - +82.1

The least, +78.5 ps, less the offset of 69.7 ps that the released 800 MHz
top measured between this estimate and the routed figure, gives +8.8 ps;
less the 2 ps hold margin and the 3.7 ps allowance from the tree's lag to
the routed lag, the window's latest edge is +3.1 ps. The settings' window
is -21 to +3 ps (target -9 ps, 12 ps either side).

.. list-table:: Partition lag and the ready pins at the fast corner
   :header-rows: 1

   * - Partition
     - Tree's lag, ``release_1_5`` (ps)
     - Routed lag, ``compact_1`` / ``release_1_5`` (ps)
     - Ready hold, ``compact_1`` / ``release_1_5`` (ps)
     - Hold plus lag, ``compact_1`` / ``release_1_5`` (ps)
     - Ready setup, ``release_1_5`` (ps)
   * - 0
     - -18.1
     - -14.1 / -14.1
     - +23.2 / +24.9
     - +9.1 / +10.8
     - +72.0
   * - 1
     - -18.6
     - -14.4 / -14.4
     - +22.4 / +24.5
     - +8.0 / +10.1
     - +72.3
   * - 2
     - -21.0
     - -16.5 / -16.3
     - +29.3 / +30.2
     - +12.8 / +13.9
     - +63.0
   * - 3
     - -20.9
     - -17.0 / -16.7
     - +27.5 / +29.0
     - +10.5 / +12.3
     - +66.4

The ready figures are the layout's own timing at the pins
(``make GRADE=compact ready-pins``). The flat check across both levels
(``check-flat-timing``) reads the ready paths to their first registers
inside the partitions with +27.5, +27.1, +32.8 and +31.6 ps of hold at the
fast corner and +72.7, +72.8, +63.3 and +67.1 ps of setup at the slow one.

No balance buffer was needed: the tree put every partition inside the
window on its first pass. ``u_partition2`` landed at -21.0 ps, on the
window's early edge; an earlier partition raises the ready pin's hold and
takes from its setup, which keeps tens of picoseconds. The two layouts,
with different base layers at the top, moved the pins' hold plus lag by up
to 2.1 ps, and every pin kept at least 8.0 ps, so the fallback (an input
hold margin on the ready branches inside the partition) was not needed.
No hold cell lies on a commit ready net (``check-ready-path``).

Setup reserve
-------------

Every repair from the tree on and the flavour recovery's floor take each
level's margin plus the 10 ps reserve: 15 ps in the partition, 12 ps at the
top (design review row 38). Run ``release_1_5``, slow corner, layout's own
timing and sign-off:

.. list-table::
   :header-rows: 1

   * - Level
     - After the routed ECO (ps)
     - After the recovery (ps)
     - Recovery floor (ps)
     - Sign-off setup / hold (ps)
   * - Partition
     - +21.4
     - +17.0
     - 15
     - +18.5 / +2.1
   * - Top
     - +63.0
     - +16.5
     - 12
     - +16.6 / +2.7

Hold cells
----------

``make GRADE=compact hold-cells`` (``scripts/hold_cells.py``) counts each
routed level's hold cells by the class of the pin that they protect and by
the stage that put them in, run ``release_1_5``; the 800 MHz grade's from
the same run with ``make hold-cells``.

.. list-table:: Compact partition: 578 hold cells, 44.1 um2, 53.8 nW leakage (typical)
   :header-rows: 1

   * - Class
     - Tree stage
     - Global route
     - Routed ECO
     - All
     - 800 MHz partition
   * - SRAM pin
     - 262
     - 0
     - 0
     - 262
     - 18
   * - Register or clock gate
     - 193
     - 34
     - 0
     - 227
     - 213
   * - Scan input
     - 34
     - 48
     - 7
     - 89
     - 52
   * - Other logic
     - 0
     - 0
     - 0
     - 0
     - 3
   * - All
     - 489
     - 82
     - 7
     - 578
     - 286 (22.9 um2)

.. list-table:: Compact top: 285 hold cells, 23.9 um2, 16.3 nW leakage (typical)
   :header-rows: 1

   * - Class
     - Tree stage
     - Global route
     - Routed ECO
     - All
     - 800 MHz top
   * - Register or clock gate
     - 5
     - 177
     - 1
     - 183
     - 278
   * - Scan input
     - 3
     - 52
     - 21
     - 76
     - 40
   * - Other logic
     - 15
     - 11
     - 0
     - 26
     - 24
   * - All
     - 23
     - 240
     - 22
     - 285
     - 342 (30.1 um2)

The compact top takes 57 fewer hold cells than the 800 MHz top. The compact
partition takes twice the 800 MHz partition's, 262 of them on SRAM input
pins at the tree stage (18 in the 800 MHz partition), for 21 um2 more, 0.7%
of its cell area. There the tree stage's first hold repair found 75 and
then 298 endpoints; in the 800 MHz partition a setup repair ran first (it
missed by 30.9 ps after the tree and resized 3,750 cells) and the hold
repair then found 2 and 237. The compact met setup after the tree (+33.3
ps, above its 15 ps floor), so no setup repair ran.

A probe of the tree stage's layout before repair (``5_1_clock_tree``,
fast corner, placement wire estimates; its hold figures came within 1 ps
and 112 ps of TNS of the stage's own) measured where they go. All 262 sit
on the write-data pins (``wd_in``) of the two staging row SRAMs, 133 on
``u_staging.u_rows_a.u_ram``, 89 on ``u_staging.u_rows_b.u_ram`` and 40
shared; the 800 MHz partition's 18 sit on the descriptor RAM's. Before
repair those pins read a median hold of +3.8 ps (rows a) and +1.5 ps (rows
b) with 177 pins below zero, where the 800 MHz partition's read +34 to +36
ps with none below +2 ps. The write data comes from the staging registers
through one inverter; against the 800 MHz layout their clock came 4.7 ps
earlier, the path to the pin was 20 ps (rows a) and 14 ps (rows b) shorter,
and the SRAMs' hold requirement was 2.9 ps and 12.7 ps later (medians).
The SRAM clocks came 0.9 to 6.0 ps before the registers' mean at the fast
corner, against 17 to 29 ps at the slow one. The tree stage places the
SRAMs' clock advance by the first scene, the slow corner, and little of it
is left at the fast corner where hold binds; that reading, and why the
compact's write-data paths are shorter, are inference and were not
measured further. The hold cells cost 0.7% of the partition's cell area and
no setup that sign-off needs; a fast-corner clock advance for the staging
SRAMs was not tried.

Spares
------

Release 1.3's scheme, on the chains: 120 spares in 12 clusters in the
partition and 100 in 10 at the top. The compact's spare list gives each
spare's ``dont_touch`` mark as the database holds it: set on the logic and
tie cells, clear on the flops; the hand-off check held both lists to that,
and fails on a list with one logic spare's mark dropped (``make
handoff-bad-inputs``).

Pictures
--------

.. image:: pictures/tss_partition_compact_route.png
   :width: 240
   :alt: The routed compact partition

.. image:: pictures/riesa_tss_compact_route.png
   :width: 480
   :alt: The routed compact top

``runs/pictures/`` holds the placed and routed pictures of both compact
levels (run ``compact_2``, whose layouts the release run rebuilt).
