Commit ready in the 1 GHz grade
===============================

The tile buffer's ready arrives 650 ps into the 1000 ps cycle and must take
effect in that cycle. In the 800 MHz grade 42 ps of the top's 96 ps from
port to pin was a hold buffer on the ready net; the grade keeps hold cells
off that net at both levels and pads hold only on the short branches behind
the partition's pin.

Budget
------

The partition's ``commit_ready`` budget was first set to the plan's 704 ps
(650 ps and 54 ps of top path). At the grade's first global route the top
read the ready against the partition's view 744 ps after its mean clock:

.. code-block:: text

   commit2_ready (in)                    13.3  1278.6   (650 ps after the mean of 615.2 ps)
   input134/Y (BUFx3_ASAP7_75t_SL)      20.8  1299.4
   _4457_/Y (OA21x2_ASAP7_75t_SL)       28.6  1328.0
   u_partition2/commit_ready             1.7  1329.7
   library setup time of the view       10.7   slack -14.6 ps against a budget of 704 ps

64 ps of top path and 30 ps more of derate on the top's 615 ps tree than
the partition reads alone. The budget became 755 ps, 11 ps above that
arrival, and the partition closes it with 13.4 ps of setup slack (sign-off,
run ``release_1_1``).

Window at the pin
-----------------

In the partition, the pin's setup and hold fall on the same three gates, the
ready's buffer, an OA21 and the queue's select, so padding there costs
setup one for one. Only the clocks can move the window, and the per-layout
spread of each partition's clock arrival (up to 15 ps) decides where it
lands:

.. list-table::
   :header-rows: 1

   * - Layout
     - Partitions' clocks
     - Ready setup at the pins
     - Ready hold at the pins
   * - First routed top
     - 6 ps behind the top's mean, the target
     - 16.1 to 27.6 ps
     - -0.5 ps, -3.4 ps in shift
   * - Dense M7, the empty mesh tracks still empty
     - 6 ps behind, the target
     - 55.7 to 79.3 ps
     - -16.1 ps
   * - Commit aef657a
     - 20 ps ahead, the target
     - 22.2 ps and more
     - over 2.8 ps
   * - Another partition build
     - 20 ps ahead, the target; one balance buffer overshot by 11 ps
     - 26.1 to 53.7 ps
     - -0.2 ps
   * - Release ``release_1_1``
     - 30 ps ahead, the target, no balance buffer within 15 ps; the tree
       brings them 20 to 44 ps ahead at the slow corner
     - 26.0 to 47.5 ps
     - +1.9 ps

The figures are the layout's own timing of the top against the partition's
views. The release run's top then signed off at hold -1.1 ps on an AXI
address input and took the ECO stage on its sign-off parasitics
(runs/release_1_1.rst).

Cells on the ready path
-----------------------

Flat timing of run ``release_1_1`` (before the ECO), partition 1, the one
whose ready window is narrowest. At the slow corner the latest path:

.. code-block:: text

   commit1_ready (in)                                              5.2  1186.2  (650 ps after the mean of 531.0 ps)
   input133/Y (BUFx3_ASAP7_75t_SL)                                18.8  1205.0
   _4518_/Y (OA21x2_ASAP7_75t_SL)                                 20.6  1225.6  partition pin
   u_partition1/input1/Y (BUFx6f_ASAP7_75t_SL)                    26.4  1252.0
   u_partition1/remap1466/Y (OA21x2_ASAP7_75t_SL)                 32.1  1284.1
   u_partition1/rebuffer4731/Y (INVx1_ASAP7_75t_SL)               10.1  1294.2
   u_partition1/u_staging.u_commit.u_output._0944_/Y (AO22x2)     20.2  1314.4
   u_partition1/hold2387/Y (BUFx2_ASAP7_75t_R)                    25.0  1339.4  branch to one queue register
   .../u_output.head_data[32]$_DFFE_PP_/D                                1339.5  slack +51.8 ps

At the fast corner the earliest path:

.. code-block:: text

   commit1_ready (in)                                              2.3   289.8  (at the mean of 287.5 ps)
   input133/Y (BUFx3_ASAP7_75t_SL)                                 8.9   298.7
   _4518_/Y (OA21x2_ASAP7_75t_SL)                                  9.9   308.6  partition pin
   u_partition1/input1/Y (BUFx6f_ASAP7_75t_SL)                    12.9   321.5
   u_partition1/u_staging.u_commit._2494_/Y (INVx1_ASAP7_75t_L)    7.3   328.8
   u_partition1/u_staging.u_commit._2493_/Y (INVx1_ASAP7_75t_SL)   3.8   332.6
   u_partition1/u_staging.u_commit._2495_/Y (AND2x4_ASAP7_75t_SL) 10.7   343.3
   u_partition1/remap2083/Y (AND2x2_ASAP7_75t_SL)                 11.5   354.8
   .../u_commit.retire_valid$_SDFF_PP0_/D                                 355.0  slack -1.3 ps

Between the port and the pin the ready passes the port buffer and the
clamp only, at both corners and in all four copies; the partition's port
buffer drives the queue's selects directly, and the only hold cell on the
paths above sits on one branch behind it. Flat timing reads the earliest
path 1.3 ps short of hold, where the top against the partition's view reads
+1.9 ps: flat timing reads hold inside a partition some 4 ps worse than its
view, and the partition keeps only its own margin on that branch. That miss
stands in signoff/pending with the flat check's others.
