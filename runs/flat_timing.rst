Flat timing across both levels
==============================

``scripts/flat_timing.py`` times the top's and the four partitions' routed
netlists together in sta, each with its own sign-off extraction
(``read_spef -path`` for each partition copy), in every mode at both
corners, with the clocks propagated through the built trees.

Before
------

At the first full pass (commit 1986eb2) ``func`` and ``func_shd_off`` missed
setup at the slow corner by 2.7 ps, while each level alone met:

.. code-block:: text

   commit1_ready (in)                                        1349.5
   input133/Y (BUFx3)                                        1372.9
   _4506_/Y (OA21x2, the commit clamp)                       1396.1
   hold5337/Y (HB1xp67)                                      1438.3
   u_partition1/input1/Y (BUFx5)                             1473.6
   u_partition1/.../u_output._0629_/Y (NAND2x1)              1497.7
   u_partition1/.../u_output.u_tail_gate._02_/Y (AND2x2)     1520.4
   u_partition1/.../u_output.u_tail_gate.u_gate/ENA (ICGx1)  1520.9   data arrival
   clock at the gate's CLK, after uncertainty                1582.1
   library setup time                                         -63.9
   slack                                                       -2.7

The next ends were the commit queue's head gate in the same partition
(+3.8 ps) and the tail and head gates of the other partitions (+2.3 to
+10.3 ps). Two causes met there:

- The commit queue's clock gates took the pop, that is ``commit_ready``,
  in their enables. A gate's clock arrives early (370 ps here, against the
  port's 530 ps) and its enable has a setup time of 64 ps, so the port's
  late ready had about 160 ps less than at a register.
- The partition's budget for ``commit_ready`` (882 ps after the mean clock)
  assumed 70 ps of the top's input buffer, clamp and wire; flat timing put
  the pin at 908 ps, since the top's hold repair had added a buffer there.

Fix
---

- ``rtl/tss_two_slot_queue.sv`` (commit 79266a1): the gates open on
  occupancy alone (head: tail valid or push; tail: push behind a valid
  head), and the pop selects the head's hold mux in the data path, where the
  registers' clock is at the tree's mean. The same module holds the dispatch
  port's request queue, whose ``req_ready`` had the same structure.
- The partition's ``commit_ready`` budget is now 950 ps (commit 8c5a54e):
  the flat arrival of 908 ps and 42 ps of margin. The partition closes
  against it (setup +50.2 ps in its own sign-off, run
  ``signoff_partition_b``).

After
-----

On the layouts of sign-off runs ``signoff_partition_b`` and
``signoff_top_a``:

.. code-block:: text

   mode          corner    setup WNS  setup TNS   hold WNS   hold TNS
   func          slow           18.3        0.0       27.3        0.0
   func          fast          196.0        0.0        1.1        0.0
   func_shd_off  slow           19.1        0.0       27.3        0.0
   func_shd_off  fast          196.0        0.0        1.1        0.0
   shift         slow         4054.9        0.0       27.3        0.0
   shift         fast         4525.1        0.0        1.1        0.0
   flat-timing: PASSED

The commit ready paths now end at the head registers with 19.1 ps and more
(``u_partition0/.../u_output.head_data[145]``); the worst setup end is the
top's own ``u_tile_tracker.observed[3]`` at 18.3 ps. Hold is 1.1 ps at the
fast corner, on paths of the top.
