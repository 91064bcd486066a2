Spare cells in the base layers
==============================

Run ``spares_first`` rebuilt both grades from the floorplan on with the
spare clusters of the plan's section Spare cells (``make finish`` and
``make GRADE=1ghz finish``). Both partitions came through to their final
views, with every spare in place and listed. Neither top reached detailed
routing: the partitions' new layouts changed their timing views, and the
tops were synthesized again against the placed partition views, so each top
was a new netlist and a new layout. Both stopped at the global route's gate
on paths that the spares are not on.

.. code-block:: text

   riesa_tss       6_1_global_route: WNS 25.8 ps, TNS 0.0 ps, hold -8.8 ps
   Error: global_route.tcl, 45 timing misses at global route: 0 setup ends under -15 ps, 3 hold ends under -5 ps
     commit3_ready to u_partition3/commit_ready, shift_fast, -8.8 ps
   riesa_tss_1ghz  6_1_global_route: WNS -36.4 ps, TNS -2336.3 ps, hold 1.2 ps
   Error: global_route.tcl, 45 timing misses at global route: 61 setup ends under -25 ps, 0 hold ends under -5 ps
     u_partition3/req_ready -36.4 ps, commit0_byte_en[8] -36.2 ps, commit0_data[70] -35.9 ps

At 800 MHz the partition's view asks 97.4 ps of hold at ``commit_ready``
where release 1.2's asked 88.0 ps: its shortest path from the pin, with no
hold cell on the pin's net, kept 9.3 ps of hold slack in the partition where
1.2's kept 18.8 ps. The top may not pad that net either. At 1 GHz the partition's view of ``req_ready`` asks 127 ps
of setup where 1.2's asked 68 ps, and its commit outputs leave 15 ps later,
and the top's clock tree came out 27 ps longer on the new netlist. These
are the paths whose margins release 1.3 recovers first (the architecture's
section on release 1.3: the miscorrelation at partition pins and outputs,
and the 800 MHz commit ready). The 1 GHz partition's own layout also read
its commit ready hold at -2.0 ps; sign-off of the same layout read +0.1 ps.

Run ``spares_top`` then took each top from the floorplan on with its
spares, over release 1.2's partitions (a build folder seeded with 1.2's
partition stages and the tops' synthesis, which came out byte for byte as
1.2's netlists). Both tops reached their final stage and met setup and
hold there. The layouts' figures, and sign-off's for the partitions
(``--only placement,grid,routing,structure,equiv,slack``):

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.2, 8_eco (sign-off)
     - With spares, 8_eco (sign-off)
     - Run
   * - ``tss_partition``
     - setup +12.9, hold +5.2 ps (+12.9, +5.2)
     - setup +15.3, hold +8.1 ps (+15.8, +8.1)
     - ``spares_first``
   * - ``tss_partition_1ghz``
     - setup +13.5, hold +1.8 ps (+13.4, +1.4)
     - setup +9.5, hold -2.0 ps (+11.3, +0.1)
     - ``spares_first``
   * - ``riesa_tss``
     - setup +18.4, hold +1.0 ps (+67.4, +2.1)
     - setup +25.7, hold +4.2 ps (not run)
     - ``spares_top``
   * - ``riesa_tss_1ghz``
     - setup +10.0, hold +5.5 ps (+10.3, +3.9)
     - setup +12.5, hold +0.5 ps (not run)
     - ``spares_top``

The spares themselves are on no functional path. Sign-off's structure check
passed with no entry for them (0 constant outputs, 0 unread inputs), and
its equivalence check proved 5,158 registers' next states, the 12 spare
flops among them, at both partitions.

Spares by region
----------------

Each cluster holds ten cells: two NAND2x1, NOR2x1, AOI21x1, OAI21x1,
XOR2xp5, INVx1 and BUFx2 in the level's main flavour (RVT at 800 MHz, LVT
at 1 GHz), one SDFHx1 in RVT and one TIELOx1, 1.15 um2 in all.

.. list-table::
   :header-rows: 1

   * - Level
     - Region
     - Clusters
     - Cells
     - Flop clock
   * - ``tss_partition``
     - spread over the rows, three bands of three pieces
     - 9
     - 90
     - ``clk``
   * - ``tss_partition``
     - commit output queue, dispatch select, scoreboard
     - 3
     - 30
     - ``clk``
   * - ``riesa_tss``
     - west column, beside the distributor
     - 1
     - 10
     - ``clk``
   * - ``riesa_tss``
     - control column, beside the register block and the power control
     - 1
     - 10
     - ``ctl_clk``
   * - ``riesa_tss``
     - north bands 0 to 3, south bands 0 to 3
     - 8
     - 80
     - ``clk``

The top's chains hold 1,829 scan cells (457, 458, 457, 457) and the
partition's 5,158 (1290, 1289, 1290, 1289), with one lockup latch at the
top as in release 1.2, in both grades. The floorplan checks and the scan
shift checks (placed, and routed where the level was routed) passed in both
grades with the spares counted.

Cells, utilization, area and leakage
------------------------------------

Placed is the floorplan check's figure at detailed placement, routed the
layout's at its last stage. The 1 GHz top's placed utilization fell, since
its rows now grow with the clusters' area.

.. list-table::
   :header-rows: 1

   * - Level
     - Placed cells, utilization: 1.2
     - With spares
     - Routed: 1.2
     - With spares
   * - ``tss_partition``
     - 16,127, 53.7%
     - 16,264, 53.9%
     - 16,996, 56.4%
     - 17,262, 56.9%
   * - ``tss_partition_1ghz``
     - 16,391, 54.3%
     - 16,445, 54.3%
     - 17,486, 57.1%
     - 17,661, 57.3%
   * - ``riesa_tss``
     - 10,682, 53.8%
     - 10,839, 54.7% (``spares_top`` 10,786, 54.1%)
     - 12,478, 60.5%
     - 12,695, 62.1% (``spares_top``)
   * - ``riesa_tss_1ghz``
     - 10,663, 55.5%
     - 10,790, 54.8% (``spares_top`` 10,805, 54.5%)
     - 11,841, 60.8%
     - 12,040, 60.2% (``spares_top``)

The spares take 120 of the partition's placed cells (0.7%) and 100 of the
top's (0.9%). Area and leakage are the hand-off check's
(``scripts/handoff/check_spares.py``), leakage from each cell's
state-independent figure in the kit's Liberty at the typical corner.

.. list-table::
   :header-rows: 1

   * - Level
     - Area
     - Leakage, 800 MHz
     - Leakage, 1 GHz
   * - ``tss_partition``, each
     - 13.82 um2
     - 13.5 nW
     - 102.1 nW
   * - ``riesa_tss``
     - 11.52 um2
     - 11.3 nW
     - 85.1 nW
   * - Block, four partitions and the top
     - 66.8 um2
     - 65.3 nW
     - 493.5 nW

Against release 1.2's leakage at sign-off's power corner (0.39 mW a
partition at 800 MHz, 0.41 mW at 1 GHz) that is under 0.03%.

Bad inputs
----------

With a spare flop taken off its chain, both scan checks fail:

.. code-block:: text

   scan-shift: FAIL: tss_partition: chains 0-3 (tss_partition) hold 5157 cells, the netlist has 5158 scan cells
   Mutation: spare_commit_queue_flop taken off its chain
   FAIL: chains hold 5157 of 5158 scan cells

The hand-off check of the spare list failed on a copy with one row left
out (``the netlist has spare_commit_queue_aoi21_0, which the list leaves
out``).

Not run
-------

The tops of ``spares_first`` stopped at global route, so they have no spare
list, hand-off or sign-off, and ``make checks`` was not run on them. The
tops of ``spares_top`` were not signed off. Sign-off ran on the partitions
with the groups above only. ``make handoff`` was not run; the partition's
spare list went through its hand-off rule and check in the 800 MHz grade.
