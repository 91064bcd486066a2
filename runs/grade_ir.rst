Static drop at the 1 GHz grade's top
====================================

The grade draws 159.8 mW at the workload against the 800 MHz grade's
127.6 mW (sign-off ``power``, typical corner), so every rail carries about a
quarter more current through the same bumps. Each step below was measured
with sign-off's ``power`` and ``ir`` checks on a routed top of its own, in an
output folder of its own, with the partition's power from its whole run
(33.1 mW a copy). ``scripts/ir_segments.py`` gave the largest drops of
single resistors and the power that each layer dissipates, from those runs'
own files.

.. list-table::
   :header-rows: 1

   * - Step
     - VDD_AON
     - VDD_SHD
     - VSS
   * - 800 MHz grade, release layout, scaled by 1.25
     - 1.70%
     - 1.54%
     - 1.74%
   * - First routed top of the grade, the 800 MHz grid (``ir0``)
     - 1.92%, south strip, east end
     - 1.53%
     - 1.74%, middle of a partition
   * - The columns' strip straps carried across the partition row (south
       strip VDD_AON, north strip VSS), M7 over the partitions 0.608 um
       every 1.664 um (``ir_b``)
     - 1.79%, north strip, east end
     - 1.36%
     - 1.68%
   * - The empty mesh tracks over the partitions filled: VSS on M9,
       VDD_AON on M8 (``ir1``, the grade's layout of commit aef657a)
     - 1.41%
     - 1.36%
     - 1.48%, west column, south corner

The limit is 1.6% at this level. The second step moved the worst VDD_AON
pin from the south strip to the north strip and took VDD_SHD well under
the limit, but VSS hardly moved. The DEF showed why: over the partitions
the grid generator had drawn VSS on every other one of its mesh tracks
only, on M8 and on M9, and the free-track pass that follows had given the
VDD tracks to VDD_SHD. One mesh track in four over the partitions was
empty, and a partition had 5 M9 VSS straps against 9 of VDD_SHD, so VSS
reached a partition's middle from the bump rows at its north and south
edges, 75 um away, on half the planned metal. The third step puts VSS on
M9's empty tracks (six more straps a partition) and VDD_AON on M8's
(eleven more straps across the row, which carry the west column's bumps to
the strips and the control column). The 800 MHz grade keeps its grid.

Largest single drops, first routed top (``ir0``):

.. code-block:: text

   VDD_AON: worst pin rebuffer1869 at (281.637, 2.43), drop 13.44 mV (1.92%)
     V5     M5 (  29.21,   13.06)  M6 (  29.21,   13.23)   0.836 mA  5.9000 ohm  4.933 mV
     V5     M5 (  29.21,   18.43)  M6 (  29.21,   18.63)   0.829     5.9000      4.891
     V5     M5 (  29.21,    7.68)  M6 (  29.21,    7.83)   0.779     5.9000      4.596
     V5     M5 (  29.21,    2.30)  M6 (  29.21,    2.43)   0.673     5.9000      3.970
     M8     M8 (  54.52,  115.39)  M8 ( 116.69,  115.39)   0.300    12.4663      3.742
     power dissipated by layer: V5 26%, M9 20%, M6 15%, M8 11%, M5 8%, M7 6%, V8 5%, V4 5%
   VSS: worst pin u_partition1 at (154.008, 88.29), drop 12.18 mV (1.74%)
     V5     M5 (  29.41,   46.01)  M6 (  29.41,   46.01)   1.261     5.9000      7.440
     V5     M5 (  29.41,   40.61)  M6 (  29.41,   40.61)   1.060     5.9000      6.254
     V5     M5 (  29.41,   35.21)  M6 (  29.41,   35.21)   0.843     5.9000      4.975
     M6     M6 (  81.32,   15.39)  M6 (  83.48,   15.39)   1.629     2.8500      4.643
     M6     M6 (  81.32,  155.79)  M6 (  83.48,  155.79)   1.601     2.8500      4.563
     power dissipated by layer: M8 25%, M6 17%, M9 15%, M7 14%, V6 11%, V7 7%, V8 5%, V5 4%
   VDD_SHD: worst pin u_partition3 at (294.84, 85.974), drop 10.72 mV (1.53%)
     M9     M9 ( 285.03,   44.99)  M9 ( 285.03,   56.42)   1.891     2.2921      4.334
     M6     M6 ( 224.42,  107.57)  M6 ( 225.40,  107.57)   3.166     1.2825      4.060
     M6     M6 (  83.59,  107.57)  M6 (  84.56,  107.57)   2.754     1.2825      3.532
     M9     M9 ( 227.43,   44.99)  M9 ( 227.43,   56.42)   1.474     2.2921      3.379
     M9     M9 ( 285.03,   96.19)  M9 ( 285.03,  107.17)   1.508     2.2007      3.319
     power dissipated by layer: M6 34%, M8 21%, M9 19%, M7 15%, V8 5%, V7 4%, V6 2%

After (``ir1``):

.. code-block:: text

   VDD_AON: worst pin output1287 at (231.039, 168.21), drop 9.87 mV (1.41%)
     V5     M5 (  29.21,   13.06)  M6 (  29.21,   13.23)   0.850 mA  5.9000 ohm  5.012 mV
     V5     M5 (  29.21,   18.43)  M6 (  29.21,   18.63)   0.842     5.9000      4.965
     V5     M5 (  29.21,    7.68)  M6 (  29.21,    7.83)   0.760     5.9000      4.483
     V5     M5 (  29.21,    2.30)  M6 (  29.21,    2.43)   0.678     5.9000      4.000
     V5     M5 (  29.21,   23.81)  M6 (  29.21,   24.03)   0.627     5.9000      3.699
     power dissipated by layer: V5 27%, M9 20%, M6 15%, M8 9%, M5 8%, M7 7%, V4 5%, V8 5%
   VSS: worst pin rebuffer2741 at (5.832, 4.86), drop 10.35 mV (1.48%)
     V5     M5 (  29.41,   46.01)  M6 (  29.41,   46.01)   1.255     5.9000      7.405
     V5     M5 (  29.41,   40.61)  M6 (  29.41,   40.61)   1.073     5.9000      6.331
     V5     M5 (  29.41,   35.21)  M6 (  29.41,   35.21)   0.856     5.9000      5.052
     M6     M6 (  82.58,   15.39)  M6 (  83.59,   15.39)   3.356     1.3406      4.499
     M6     M6 (  82.58,  155.79)  M6 (  83.59,  155.79)   3.343     1.3406      4.481
     power dissipated by layer: M6 30%, M8 20%, M9 16%, M7 15%, V7 5%, V5 5%, V8 5%, V6 3%
   VDD_SHD: worst pin u_partition3 at (294.84, 85.974), drop 9.53 mV (1.36%)
     M9     M9 ( 285.03,   44.99)  M9 ( 285.03,   56.42)   1.695     2.2921      3.885
     M6     M6 ( 224.24,  107.57)  M6 ( 225.90,  107.57)   1.692     2.1956      3.715
     M7     M7 ( 284.79,   45.05)  M7 ( 284.79,   55.91)   0.500     7.1560      3.574
     M7     M7 ( 283.12,   45.05)  M7 ( 283.12,   55.91)   0.481     7.1560      3.438
     M6     M6 ( 224.24,   58.97)  M6 ( 225.90,   58.97)   1.354     2.1956      2.973
     power dissipated by layer: M8 25%, M6 24%, M9 18%, M7 16%, V7 7%, V8 6%, V6 5%

The largest single drops are the draw-state table's M5 to M6 vias in the
west column, as in the 800 MHz grade; they feed that SRAM alone and lie on
no rail's worst-pin path, so the grid was changed on those paths instead.

What was not done. The drop along each worst-pin path was not traced
resistor by resistor: a least-drop search from the feed points through the
analysis's resistors summed to 60 to 75% of the analysis's own figure at the
worst pins, because the analysis draws a wide strap as several parallel
lanes whose widths the script cannot recover, so the steps above rest on
the strap geometry and the measured drops. ``ir_segments.py`` found no
width or cut count for 842 to 878 resistors of each net (the SRAMs' M4 pins
and V8 cuts at bridged strap joints) and says so with exit 1.
