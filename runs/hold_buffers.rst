Hold buffers at the top, by path class
======================================

The top grew from 10,716 placed instances to about 12,900 routed, and the
growth was mostly hold buffers. ``scripts/hold_buffers.py`` classes every
chain of ``hold*`` buffers by the worst hold path through it, over ``func``
and ``shift`` at both corners, with OpenROAD on the final DEF and SPEF. It
fails on a missing input and on a chain it cannot class.

Before: the layout of commit 8c5a54e (the two-slot queue change), where the
tree's stage repaired hold on placement estimates. After: the layout of
commit cdf2bcb, with hold repaired from global route on.

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers before
     - After
     - Median slack without them, after (ps)
   * - Input ports (minimum input delay 0)
     - 665
     - 579
     - -7.5
   * - SRAM pins
     - 394
     - 283
     - +5.5
   * - Scan (register to scan input)
     - 52
     - 77
     - +6.2
   * - Other register to register
     - 0
     - 31
     - +20.2
   * - Partition pins, clk to ctl_clk, clamp enables, output ports
     - 0
     - 0
     -
   * - Total
     - 1,111
     - 970
     -

Causes, with the clock arrivals of the routed top (``func``, fast corner):

- Input ports. 301 of the 579 sit on ``shader<p>_rsp_data`` into the
  partitions. The partition's view asks 82 to 95 ps of hold at
  ``rsp_data`` after its clock pin, since its response registers sit behind
  a 124 ps tree of their own on short paths. The port's data leaves the top
  registers' early arrival (288.6 ps median) with a minimum input delay of 0,
  and the capture side carries the late half of the 5% derate on some
  300 ps of tree. The rest are the west edge's ``bin_data`` and
  ``rast_quad_data`` into registers 330 um from the clock root, where the
  derate on the tree is about 29 of the 35 ps between launch and capture.
  The interface states no minimum delay that the neighbouring blocks
  guarantee, so the minimum input delays stay 0, and these buffers stay.
- SRAM pins. Every one of the 283 is on the draw-state table's inputs from
  the control clock's staging registers. The table's clock is advanced by
  60 ps on purpose (``sram_clock_advance``), for its read path in cycle 2,
  and the two clocks share no tree cell. Before, 111 more had been put on
  at the clock tree stage on placement estimates, where the control clock
  came out 15 to 35 ps earlier than once routed, and all had over 17 ps of
  slack once routed. The top now repairs hold from global route on
  (``cts_repair_hold`` in flow/riesa_tss/settings.tcl), which took them
  away.
- Partition clock pins. In the layout before, ``u_partition1`` and
  ``u_partition3`` took a third balance buffer and came 13 to 18 ps later
  than the others once routed. After, all four lie 9.3 to 10.4 ps after the
  top registers' mean at the slow corner (the lag asked is 12 ps), and 11.5
  to 15.9 ps at the fast one.
- Scan. Shift paths run from a flop's QN to the next flop's scan input with
  no logic, between leaves of the tree up to 6 ps apart.

The release layout (run ``release_1_0``, commit 2a04af9), whose M8 straps
moved by 3 um for the north strip's supply, routes with 869 hold buffers.

Utilization: the top places at 53.9% of its rows (10,677 cells) and routes
at 62.8% (12,753 cells), the partition at 53.7% (16,127) and 56.4% (16,959),
in the after layout. The difference at the top is the hold buffers above, 882
slew buffers on the long west-to-east nets, and the clock trees.

1 GHz grade: plan before its first full run
-------------------------------------------

Each class of the 800 MHz release layout (run ``release_1_0``, 869 hold
buffers at the top, counted again with ``scripts/hold_buffers.py`` on that
layout) was planned for the grade before the grade's first whole sign-off.
The grade's logic is LVT with SLVT on its critical cones, its registers RVT
as in the release, and its clock tree LVT as before, so paths get shorter
while clock-to-output times stay.

.. list-table::
   :header-rows: 1

   * - Class at the top
     - Release 1.0
     - Planned for the grade
     - Reason
   * - Input ports: ``shader<p>_rsp_data`` and ``rsp_valid`` into the
       partitions
     - 436
     - 500
     - the partitions' response registers stay behind the same tree, but
       the top's input buffers and clamps are faster
   * - Input ports: bin stream, rasterizer and register port to registers
     - 276
     - 330
     - faster input buffers; the registers' clocks do not change
   * - Input ports: ``commit<p>_ready`` and ``shader<p>_req_ready`` into the
       partitions
     - 6
     - 0
     - the ready nets stay free of hold cells, and the partition pads
       behind the pin with 50 and 40 ps more margin
   * - ``commit_ready`` and ``commit_done_ready`` to the tile tracker
     - 10
     - 15
     - faster logic on those branches
   * - SRAM pins (draw-state table from the control clock's staging)
     - 23
     - 40
     - faster staging logic against the table's advanced clock
   * - Scan (register to scan input)
     - 71
     - 71
     - registers stay RVT and the links have no logic
   * - Other register to register
     - 47
     - 90
     - faster logic between registers of one clock
   * - Total
     - 869
     - 1,046
     -

In the partition, the extra margins on ``commit_ready`` and ``req_ready`` add
an estimated 40 hold buffers to each copy. Both levels must keep every
cell inside the frozen outline: the top's rows were 62.0% full once routed
in the release, so about 180 more buffers (some 14 um2) keep it under 63%.

1 GHz grade: counted against the plan
-------------------------------------

The release run ``release_1_1`` built both grades from one checkout, and
``scripts/hold_buffers.py`` classed the hold buffers of each grade's routed
top (``--constraints constraints/riesa_tss_1ghz`` for the grade). The
partitions' hold buffers are counted from their final DEFs.

.. list-table::
   :header-rows: 1

   * - Class at the top
     - 800 MHz grade
     - Planned for the grade
     - 1 GHz grade
   * - Input ports: ``shader<p>_rsp_data`` and ``rsp_valid`` into the
       partitions
     - 436
     - 500
     - 14
   * - Input ports: bin stream, rasterizer and register port to registers
     - 276
     - 330
     - 269
   * - Input ports: ``commit<p>_ready`` and ``shader<p>_req_ready`` into the
       partitions
     - 6
     - 0
     - 0
   * - ``commit_ready`` and ``commit_done_ready`` to the tile tracker
     - 10
     - 15
     - 7
   * - Partition pins to output ports (commit data, byte enables, row)
     - 0
     - 0
     - 36
   * - Between ``clk`` and ``ctl_clk``
     - 0
     - 0
     - 6
   * - SRAM pins (draw-state table from the control clock's staging)
     - 23
     - 40
     - 1
   * - Scan (register to scan input)
     - 71
     - 71
     - 67
   * - Other register to register
     - 47
     - 90
     - 2
   * - Total at the top
     - 869
     - 1,046
     - 402
   * - In each partition
     - 480
     - 520
     - 666

The plan missed in both directions, and by one cause. In the grade the
partitions' registers lead the top registers' mean clock by 20 to 44 ps
(``partition_clock_lag``, runs/grade_commit_ready.rst), where the 800 MHz
grade has them 8 to 13 ps behind it. A partition then captures its inputs
earlier, so the top's largest class, the shader responses into the
partitions, fell from 436 to 14, and it launches its outputs earlier, so
36 buffers now pad the commit outputs to the ports, which need hold against
a minimum output delay of 0. Inside the partition, the LVT logic shortens
the short paths while the registers stay RVT, and the commit ready and
request ready branches take 50 and 40 ps more margin, so each copy grew by
186 buffers. Over the block the count rose from 2,789 to 3,066, 10%.

Every cell fits inside the unchanged outlines. Utilization of the rows in
the release run: the grade's partition places at 54.3% and routes at
57.1%, its top at 55.6% and 60.5%, against 53.7%, 56.4%, 53.9% and
62.0% in the 800 MHz grade.
