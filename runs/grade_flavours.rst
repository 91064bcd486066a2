Threshold flavours of both grades
=================================

Both grades of run ``release_1_1``, from one checkout. Synthesis counts
every cell of its netlist (the synthesis log's flavour line). After routing,
``scripts/slvt_share.py`` counts every logic cell of the final DEF, taps,
fill and decap left out, and the routed cell count of the layout's own
report includes taps.

.. list-table::
   :header-rows: 1

   * - Level and stage
     - Cells
     - LVT
     - RVT
     - SLVT
   * - Partition, 800 MHz, synthesis
     - 13,466
     - 489 (3.6%)
     - 12,962 (96.3%)
     - 15 (0.1%)
   * - Partition, 1 GHz, synthesis
     - 13,593
     - 8,158 (60.0%)
     - 5,411 (39.8%)
     - 24 (0.2%)
   * - Partition, 800 MHz, routed
     - 15,537
     - 556 (3.6%)
     - 14,958 (96.3%)
     - 23 (0.1%)
   * - Partition, 1 GHz, routed
     - 16,064
     - 1,526 (9.5%)
     - 12,914 (80.4%)
     - 1,624 (10.1%)
   * - Top's own cells, 800 MHz, synthesis
     - 6,222
     - 672 (10.8%)
     - 5,544 (89.1%)
     - 6 (0.1%)
   * - Top's own cells, 1 GHz, synthesis
     - 6,250
     - 4,396 (70.3%)
     - 1,848 (29.6%)
     - 6 (0.1%)
   * - Top's own cells, 800 MHz, routed
     - 10,954
     - 768 (7.0%)
     - 9,941 (90.8%)
     - 245 (2.2%)
   * - Top's own cells, 1 GHz, routed
     - 10,012
     - 1,133 (11.3%)
     - 7,276 (72.7%)
     - 1,603 (16.0%)
   * - Block, 1 GHz, routed (top and four partitions)
     - 74,268
     - 7,237 (9.7%)
     - 58,932 (79.4%)
     - 8,099 (10.9%)

At synthesis the grade follows its plan. Logic is LVT, SLVT stays on a few
cones (0.2% and 0.1%), and the RVT cells are the registers (5,146 in the
partition, 1,819 at the top) and the instantiated clock gates. No report of
the grade named a path that needed a faster register, so every register
stayed RVT.

After routing the share changes, because the layout's timing repair sizes
cells into every flavour by slack: where a path has room it takes the
cell back to RVT, which leaks less, and on the critical cones it takes
SLVT. Most of the grade's logic ends in RVT, and SLVT comes to 10.1% of the
partition, 16.0% of the top's own cells and 10.9% of the block, against the
limit of 25% at each level. The synthesized netlists are those that the
sign-off ``equiv`` check proves against the RTL; the routed flavours are
those that sign-off times and that ``power`` counts.
