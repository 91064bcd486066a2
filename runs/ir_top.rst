Static drop at the top
======================

The first full pass (commit 1986eb2) failed sign-off's drop check on every
rail of the top: VDD_AON 14.7%, VDD_SHD 7.9% and VSS 4.9% against 1.6% at
the workload's power. ``scripts/ir_segments.py`` reads that run's own files
(``ir/NET.current.csv``, ``ir/NET.voltage.csv`` and the resistances and feed
points of ``ir/NET.tcl``) with the routed DEF, gives every resistor its drop,
and sums the power that each layer dissipates.

Where the drop built
--------------------

First pass, sign-off run of commit 1986eb2:

.. code-block:: text

   VDD_SHD: worst pin u_partition1 at (154.008, 85.974), drop 55.37 mV (7.91%), 11 feed boxes
     M6     M6 ( 224.42,   42.77)  M6 ( 231.88,   42.77)   1.449 mA  9.8325 ohm 14.247 mV
     M6     M6 (  80.24,   42.77)  M6 (  83.59,   42.77)   3.037     4.4175     13.416
     M6     M6 ( 224.42,  145.37)  M6 ( 231.88,  145.37)   1.325     9.8325     13.028
     M6     M6 (  80.24,  145.37)  M6 (  83.59,  145.37)   2.660     4.4175     11.751
     M9     M9 ( 132.58,   81.71)  M9 ( 132.58,   93.14)   3.793     2.8651     10.867
     power dissipated by layer: M9 78%, M6 14%, M7 4%, M8 2%, V8 1%, V7 1%
   VSS: worst pin u_partition2 at (224.424, 88.29), drop 34.06 mV (4.87%), 13 feed boxes
     M9     M9 ( 228.58,   75.31)  M9 ( 228.58,   86.74)   5.116      2.8651     14.658
     M6     M6 (  74.84,   85.59)  M6 (  83.59,   85.59)   1.161     11.5425     13.401
     M9     M9 ( 279.78,   75.31)  M9 ( 279.78,   86.74)   4.511      2.8651     12.925
     M9     M9 ( 228.58,   88.11)  M9 ( 228.58,   99.54)   4.224      2.8651     12.102
     M9     M9 ( 177.38,   75.31)  M9 ( 177.38,   86.74)   4.141      2.8651     11.865
     power dissipated by layer: M9 62%, M6 18%, M7 9%, M8 4%, V8 3%, V5 1%, V7 1%, V6 1%, M4 1%, M5 1%
   VDD_AON: worst pin u_draw_state.u_table.u_ram at (29.585, 24.576), drop 103.13 mV (14.73%), 2 feed boxes
     M9     M9 (  30.18,   81.71)  M9 (  30.18,   93.14)   6.817      2.8651     19.532
     M9     M9 (  30.18,   94.51)  M9 (  30.18,  105.94)   4.485      2.8651     12.850
     M9     M9 (  30.18,   68.91)  M9 (  30.18,   80.34)   2.731      2.8651      7.825
     M7     M7 (  25.16,   88.83)  M7 (  25.16,   93.10)   2.462      3.1476      7.749
     V5     M5 (  23.81,   94.23)  M6 (  23.81,   94.23)   1.269      5.9000      7.487
     power dissipated by layer: M9 79%, M7 5%, M6 4%, V5 3%, M4 3%, M5 2%, M8 2%, V8 1%, V4 1%

Each bump was fed at one point of one M9 strap (11, 13 and 2 feed boxes),
and 62 to 79% of each rail's loss lay in M9 next to them: 1.6 um straps,
12.8 um apart, carried up to 6.8 mA each. The partitions' own M6 pins came
next, fed by M7 straps 10.8 um apart.

Steps
-----

Each step was measured with sign-off's drop analysis (``--only power,ir``
with an output folder of its own) on a layout of its own. The partition's
power came from its last whole run, 26.2 mW, given as ``macro_mw`` in a
configuration outside the repository, since the top's analysis takes a
partition's power only from a whole run of that partition on the same GDS.

.. list-table::
   :header-rows: 1

   * - Step
     - VDD_AON
     - VDD_SHD
     - VSS
   * - First pass, commit 1986eb2 (whole sign-off)
     - 14.73%
     - 7.91%
     - 4.87%
   * - Every strap under a pad fed along its length (``ir_try1``, old grid;
       partitions' power missing in that run, so only VDD_AON counts)
     - 5.73%, at the north strip
     -
     -
   * - M8 and M9 at 2.0 um a 6.4 um pair, VDD_AON crossing the partitions
       on M8 and M9, bumps in four rows (``ir_try3``)
     - 1.33%
     - 2.34%
     - 2.39%
   * - M7 over the partitions at 2.16 um (``ir_try4``)
     - 1.30%
     - 1.56%
     - 1.46%
   * - Four of the six free M9 tracks a partition to VDD_SHD (whole top
       sign-off ``signoff_top_a``, partition 26.5 mW)
     - 1.57%, at the north strip
     - 1.31%
     - 1.48%

   * - M8 offset 4.6 um, a whole VDD_AON strap in the north strip; vias only
       at whole crossings (``top_b``: power, drop and DRC on the layout of
       commit 13dd58b, partition 26.5 mW)
     - 1.36%
     - 1.23%
     - 1.39%

In the fifth step the north strip's far end became the worst VDD_AON pin:
its only VDD_AON M8 strap had been cut to 0.25 um at the core's top edge.
The whole top sign-off of that step also found 108 V8 spacing and 204 V8
width markers where a drawn strap, the bridge that overlaps its end and the
strap across both gave two via arrays at one crossing; the vias are now put
only at crossings as large as the array, where no via stands yet, and the
deck found none in ``top_b``.

Last step, ``top_b``:

.. code-block:: text

   VDD_AON: worst pin output1444 at (301.482, 168.21), drop 9.53 mV (1.36%), 40 feed boxes
     V5     M5 (  29.21,   13.06)  M6 (  29.21,   13.23)   0.669 mA  5.9000 ohm  3.947 mV
     V5     M5 (  29.21,   18.43)  M6 (  29.21,   18.63)   0.663     5.9000      3.913
     V5     M5 (  29.21,    7.68)  M6 (  29.21,    7.83)   0.623     5.9000      3.678
     V5     M5 (  29.21,    2.30)  M6 (  29.21,    2.43)   0.539     5.9000      3.178
     M4     M4 (  29.59,   13.06)  M4 (  34.61,   13.06)   0.120    25.5117      3.074
     power dissipated by layer: V5 22%, M4 18%, M9 17%, M6 12%, M8 8%, M5 6%, M7 5%, V8 4%, V4 4%, V6 2%, V7 1%
   VDD_SHD: worst pin u_partition3 at (294.84, 85.974), drop 8.58 mV (1.23%), 200 feed boxes
     M9     M9 ( 285.03,   44.99)  M9 ( 285.03,   56.42)   1.512     2.2921      3.466
     M6     M6 ( 224.42,  107.57)  M6 ( 225.40,  107.57)   2.532     1.2825      3.247
     M6     M6 (  83.59,  107.57)  M6 (  84.56,  107.57)   2.203     1.2825      2.825
     M9     M9 ( 227.43,   44.99)  M9 ( 227.43,   56.42)   1.179     2.2921      2.702
     M9     M9 ( 285.03,   96.19)  M9 ( 285.03,  107.17)   1.206     2.2007      2.654
     power dissipated by layer: M6 34%, M8 21%, M9 19%, M7 15%, V8 5%, V7 4%, V6 2%
   VSS: worst pin u_partition1 at (154.008, 88.29), drop 9.73 mV (1.39%), 248 feed boxes
     V5     M5 (  29.41,   46.01)  M6 (  29.41,   46.01)   1.010     5.9000      5.959
     V5     M5 (  29.41,   40.61)  M6 (  29.41,   40.61)   0.849     5.9000      5.010
     V5     M5 (  29.41,   35.21)  M6 (  29.41,   35.21)   0.676     5.9000      3.987
     M6     M6 (  81.32,   15.39)  M6 (  83.48,   15.39)   1.303     2.8500      3.714
     M6     M6 (  81.32,  155.79)  M6 (  83.48,  155.79)   1.280     2.8500      3.648
     power dissipated by layer: M8 24%, M6 16%, M9 15%, M7 14%, V6 10%, V7 7%, V8 5%, V5 4%, M4 3%, M5 1%, V4 1%

The loss is now spread over the stack. Its largest single drops are the
M5-to-M6 vias over the draw-state table, each two cuts on a 0.12 um M5
strap, which feed that SRAM's 8.3 mW; they are the next thing to widen if
the margin must grow. The script could not give a width or cut count to 61
of the 455,748 resistors, all V8 cuts at the joints of bridged straps, and
says so.
