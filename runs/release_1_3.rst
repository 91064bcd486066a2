Release 1.3
===========

The release run ``release_1_3`` built both grades and their hand-off from
a clean checkout of commit ``c9ae2d7``, with ``build/`` a new empty folder:
``make signoff SIGNOFF_FLAGS=--record`` and ``make GRADE=1ghz signoff
SIGNOFF_FLAGS=--record`` side by side (four threads each for sign-off and
the checks, the layout's pinned eight), then ``make handoff`` once, then
``signoff run signoff/<level>.toml --release -j 3`` on all four levels, each
into an output folder of its own. No step ran by hand between them. A
second clean checkout of the same commit was laid out beside it
(``make finish`` for each grade) to compare the base layers.

What changed since release 1.2
------------------------------

- The layout's timing sessions read each mode at each corner in a mode of
  its own and count every port budget from that scene's own reference
  register, with an output's reference latency folded into its delay as
  sign-off reads it (runs/hold_correlation.rst). The paths from partition
  pins to output ports now read as sign-off reads them.
- The repair margins come from the residual that is left: 2 ps of hold and
  2 ps of setup at the tops (4 and 10 ps before), 2 ps of hold and 5 ps of
  setup in the partitions (8 and 10 ps before), and the ECO stage repairs
  every end under its margin once routed (runs/margins.rst).
- The partitions' clock lag is judged at the fast corner, within a window
  from -25 to -1 ps, and the clock tree stage fails when a partition lands
  outside it. The 800 MHz partition's ready pin takes no extra input hold
  margin (65 ps before) (runs/ready_lag.rst).
- Spare cells in the base layers of both levels, placed before scan
  stitching, their flops on the chains, listed by level and carried by
  the hand-off (runs/spares.rst, doc/integration.rst).
- A flavour recovery stage on the routed database swaps faster cells to
  slower twins where setup keeps its margin, and the flow reports each
  level's power and leakage before and after it (runs/leakage.rst).
- Each level's sign-off holds the build to a committed digest of its base
  layers by its ``rebuilt`` check.

Sign-off, first pass
--------------------

.. code-block:: text

   SIGNOFF PASS tss_partition: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS riesa_tss: 30 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF PASS tss_partition_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS riesa_tss_1ghz: 30 passed; not applicable: frozen, antenna, faults, record

``rebuilt`` now passes at every level. Each grade's ``make signoff`` ran
the sign-off of both levels and then ``make checks``, and ended with status
0 (800 MHz at 23:03 UTC, 1 GHz at 23:09 UTC, from 21:35). Every own check
passed in both grades: scan shift, reset, isolation, flat timing, SLVT
share, drop per rail, the ready path and the floorplan.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tss_partition``
     - ``riesa_tss``
     - ``tss_partition_1ghz``
     - ``riesa_tss_1ghz``
   * - Setup slack, every mode and corner
     - +17.8 ps (1.2: +12.9)
     - +53.8 ps (1.2: +67.4)
     - +6.0 ps (1.2: +13.4)
     - +2.9 ps (1.2: +10.3)
   * - Hold slack, every mode and corner
     - +2.1 ps (1.2: +5.2)
     - +2.1 ps (1.2: +2.1)
     - +2.2 ps (1.2: +1.4)
     - +1.8 ps (1.2: +3.9)
   * - Flat timing, setup and hold
     - \-
     - +17.8, +2.1 ps (1.2: +68.3, +5.0)
     - \-
     - +2.9, +1.8 ps (1.2: +10.5, +3.7)
   * - Power at the workload, leakage
     - 26.5 mW, 0.393 mW
     - 127.5 mW, the partitions included; 0.390 mW
     - 33.2 mW, 0.403 mW
     - 159.8 mW, the partitions included; 0.394 mW
   * - Static drop at 1.0x
     - VDD 0.42%, VSS 0.44%
     - VDD_AON 1.41%, VDD_SHD 1.23%, VSS 1.39%
     - VDD 0.52%, VSS 0.55%
     - VDD_AON 1.34%, VDD_SHD 1.36%, VSS 1.43%
   * - Synthesized, placed, routed cells
     - 13,466, 16,264, 16,880
     - 6,289, 10,871, 12,368
     - 13,593, 16,445, 17,328
     - 6,253, 10,863, 12,467

The 800 MHz partition's worst setup end is no longer its ready pin: at its
routed ECO the layout read +33.5 ps, and the flavour recovery spent that
down towards the partition's 5 ps setup margin. The 1 GHz levels sit near
their margins for the same reason.

Hand-off and release bars
-------------------------

``make handoff`` wrote and checked each grade's 28 files into
``build/handoff/`` and ``build/1ghz/handoff/`` from 23:09 to 23:22 UTC:
release 1.2's 26 and the two levels' spare lists, each held to the
hand-off netlist.

All four levels then passed the release bars on the same builds, with
``signoff run signoff/<level>.toml --release -j 3``, each into an output
folder of its own, side by side from 23:22 to 00:18 UTC:

.. code-block:: text

   SIGNOFF PASS tss_partition: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS riesa_tss: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS tss_partition_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS riesa_tss_1ghz: 31 passed; not applicable: frozen, antenna, faults

There ``record`` passed against the figures that the sign-off runs wrote
to ``runs/signoff.csv`` (21 of 21 items at each top), and ``rebuilt``
passed again at every level. Every own check passed in both grades, so
``signoff/pending`` is empty.

Base layers
-----------

The digests that commit ``c9ae2d7`` holds (``signoff/base/``) were written
from run ``integration_4``, a build of the same files in the working
folder. The release run's clean build and the second clean build both gave
the same four digests, byte for byte:

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - SHA-256, first 16 digits
   * - ``tss_partition``
     - 100,025
     - ``3ba630ed13992652``
   * - ``riesa_tss``
     - 46,820
     - ``c5ac32acb0e4e57f``
   * - ``tss_partition_1ghz``
     - 99,290
     - ``3ab5f554d1a3ace4``
   * - ``riesa_tss_1ghz``
     - 47,045
     - ``42ef1edd547c4da9``

The second build laid out both grades from 21:59 to 22:35 UTC, beside the
release run's sign-off, and its routed pictures equal the release run's
byte for byte.

Spare cells
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Cells
     - Share of placed cells
     - Placed utilization
   * - Partition, both grades
     - 12: nine spread over the rows, one each beside the commit output
       queue, the dispatch select and the scoreboard
     - 120
     - 0.74% (800 MHz), 0.73% (1 GHz)
     - 53.9%, 54.3%
   * - Top, both grades
     - 10: west column, control column, four north and four south bands
     - 100
     - 0.92%
     - 54.7%, 54.8%

Each cluster holds two NAND2, a NOR2, an AOI21, an OAI21, an XOR2, an
inverter, a buffer, a tie cell and one scan flop. Every spare flop sits on
its region's chain on ``clk`` (the control column's on ``ctl_clk``). The
spares add 13.8 um2 and 13.5 nW (800 MHz) or 102 nW (1 GHz) of typical
leakage to each partition, and 11.5 um2 and 11.3 nW or 85.1 nW to the top
(runs/spares.rst).

Hold cells
----------

By the stage that put them in (``scripts/hold_cells.py``), against release
1.2's build:

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.2: clock tree, global route, ECO, all
     - Release 1.3: clock tree, global route, ECO, all
     - Area, typical leakage (1.2 to 1.3)
   * - ``tss_partition``
     - 240, 310, 0, 550
     - 254, 27, 5, 286
     - 38.6 to 22.9 um2, 27.1 to 12.6 nW
   * - ``riesa_tss``
     - 17, 593, 10, 620
     - 20, 316, 6, 342
     - 48.0 to 30.1 um2, 34.3 to 17.4 nW
   * - ``tss_partition_1ghz``
     - 379, 287, 0, 666
     - 333, 91, 15, 439
     - 45.7 to 29.4 um2, 248.6 to 104.7 nW
   * - ``riesa_tss_1ghz``
     - 37, 533, 1, 571
     - 8, 975, 56, 1,039
     - 48.1 to 88.3 um2, 166.6 to 45.0 nW

At the tops by path class (``scripts/hold_buffers.py``):

.. list-table::
   :header-rows: 1

   * - Class
     - ``riesa_tss`` 1.2
     - ``riesa_tss`` 1.3
     - ``riesa_tss_1ghz`` 1.2
     - ``riesa_tss_1ghz`` 1.3
   * - Scan
     - 26
     - 40
     - 70
     - 147
   * - Input ports
     - 577
     - 291
     - 253
     - 312
   * - Partition pins to output ports
     - 0
     - 0
     - 201
     - 0
   * - Between ``clk`` and ``ctl_clk``
     - 8
     - 0
     - 6
     - 4
   * - SRAM pins
     - 9
     - 10
     - 24
     - 571
   * - Other
     - 0
     - 1
     - 17
     - 5
   * - All
     - 620
     - 342
     - 571
     - 1,039

The class that release 1.2 padded for nothing, from partition pins to
output ports at the 1 GHz top, is gone, and so are most of the input port
cells at the 800 MHz top. The 1 GHz top instead took 571 cells on the
draw-state table's inputs from the control clock's staging registers
(256 chains, median bare hold slack -13 ps, against 24 cells in release
1.2): in this layout the table's clock, 60 ps ahead of the core registers'
mean by ``sram_clock_advance``, came a median 20 ps before the control
clock's launching registers, and the table's inputs need 50 ps of hold. Over the block the hold cells fell
from 2,820 to 1,486 at 800 MHz and from 3,235 to 2,795 at 1 GHz.

Leakage
-------

Each level's own cells at the typical corner (the power check's corner), by
the flow's power report before and after the flavour recovery. The SRAMs
add 0.387 mW to every level and are not swapped.

.. list-table::
   :header-rows: 1

   * - Level
     - Cell leakage before, after
     - SLVT share before, after
     - Setup, layout's own, before, after
   * - ``tss_partition``
     - 6.12, 5.94 uW
     - 0.33%, 0.29%
     - +33.5, +7.2 ps
   * - ``riesa_tss``
     - 3.75, 2.66 uW
     - 2.38%, 0.45%
     - +54.2, +42.4 ps
   * - ``tss_partition_1ghz``
     - 26.04, 13.56 uW
     - 13.6%, 6.7%
     - +9.4, +5.2 ps
   * - ``riesa_tss_1ghz``
     - 8.09, 6.65 uW
     - 3.0%, 1.5%
     - +14.3, +2.9 ps

Hold did not change at any level. The recovery keeps port paths as they
are, so the tops swap fewer cells than the partitions.

Commit ready
------------

No hold cell between a commit ready port and its partition's pin, at either
level, in either grade (``check-ready-path``). At the four pins:

.. list-table::
   :header-rows: 1

   * - Grade, pin
     - Hold, fast corner: sign-off (layout's final report)
     - Hold, slow corner: sign-off
     - Setup, slow corner: sign-off (layout's final report)
     - Partition's lag, fast corner, routed
   * - 800 MHz, partitions 0 to 3
     - +25.6, +25.6, +15.4, +16.3 ps (+25.9, +25.9, +15.7, +16.7)
     - +68.0, +65.3, +51.8, +58.1 ps
     - +53.8, +57.0, +69.3, +61.4 ps (+54.2, +57.3, +69.4, +61.6)
     - -20.4, -22.1, -12.2, -11.0 ps
   * - 1 GHz, partitions 0 to 3
     - +2.4, +6.0, +8.3, +6.8 ps (+2.4, +6.0, +8.3, +6.8)
     - +17.7, +25.6, +34.2, +31.6 ps
     - +35.2, +26.3, +13.0, +19.6 ps (+36.0, +27.4, +14.3, +20.4)
     - -2.3, -2.3, -2.0, -0.9 ps

Every pin is at or above the top's 2 ps hold margin in both readings. The
partitions kept the lag that the tree gave them, inside the window from -25
to -1 ps, with no balance buffer. The layout's final report is the
``9_recovery`` stage read by ``scripts/ready_pins.tcl``. Run
``integration_4`` gave the same figures on the same base layers.

Open
----

- The 1 GHz top took 571 hold cells on the draw-state table's inputs
  (Hold cells above). A smaller clock advance for the table at that grade
  would remove most of them; it was not tried, since it needs another
  layout and sign-off of the grade.
- The partitions' lag window holds the tree stage's estimate, and a
  partition that the tree brings later than -1 ps stops the stage. Across
  the integration builds the tree's own lag moved by up to 25 ps between
  top layouts, and moving a late partition up the tree did not converge on
  the estimates (runs/ready_lag.rst).
- The plan asks for the ready pins' figures on two successive layouts. The
  release run and run ``integration_4`` gave the same base layers, so the
  two readings are of one layout; in the layout before it
  (``integration_3``, 800 MHz, window -9 to 1 ps) two pins held +1.3 and
  +1.4 ps, under the 2 ps margin.
- The 800 MHz partition's setup came back to +33.5 ps at its routed ECO,
  not to release 1.1's +50.2 ps, and the flavour recovery spends it down
  towards the 5 ps margin (+17.8 ps at sign-off).
- The layout's power report counts inputs at the timer's default activity
  and leaves out the SRAMs' access power, so only its leakage compares with
  sign-off's workload power (within 0.5%, runs/leakage.rst). Sign-off's
  power before the recovery was not run on this release's layouts.
- Timing and power through the SRAMs rest on their typical-only views, and
  DRC runs on sampled windows (119 of 595 at each top, 36 of 105 at each
  partition).
