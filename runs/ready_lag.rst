Partition clock lag and the commit ready pin
============================================

The commit ready path from each top port to its partition's pin may carry
no hold cell, so the pin's hold at the fast corner is set by how late the
partition's clock lands against the top registers' mean. Release 1.2 judged
that lag at the slow corner on the tree stage's estimates, as a target of
12 ps with a tolerance of 10 ps and no upper bound. ``u_partition3`` landed
22 ps late at the fast corner once routed, and the 800 MHz partition carried
65 ps of input hold margin on its ``commit_ready`` to cover it, which left
the partition +12.9 ps of setup.

What changed
------------

- The clock tree stage judges each partition's lag at the fast corner, as
  the arrival at its clock pin plus the insertion delay of its fast view.
- Balance buffers are added while a partition comes earlier than the
  window, and the last one takes whichever delay cell lands nearest the
  target (``clock_trim_cells``), from 2.5 to 15 ps a step at the fast
  corner.
- Every partition is judged again after each pass, and the stage fails when
  one stays outside ``partition_clock_lag`` within ``partition_lag_window``.
  A buffer can only delay, so the window's latest edge must lie above the
  tree's own arrivals.
- The clock tree report gives each partition's lag at both corners
  (``reports/<stage>.clock_tree.rpt`` and ``partition_lag.csv``), and
  ``scripts/ready_pins.tcl`` gives the ready's hold and setup at the four
  pins from a stage's own timing.

Runs
----

All runs are 800 MHz layouts of the same RTL with the top rebuilt from its
synthesis. The tree's lag is the tree stage's estimate before any balance
buffer, the routed lag comes from the final clock tree report, and the
ready figures from the layout's final timing. Hold plus lag is the pin's
hold with the lag added back, which the window cannot move.

.. list-table::
   :header-rows: 1

   * - run
     - input hold margin (ps)
     - window (ps)
     - tree's lag p0 to p3 (ps)
     - routed lag p0 to p3 (ps)
     - ready hold p0 to p3 (ps)
     - hold plus lag, least (ps)
     - partition setup (ps)
   * - ready_lag_1
     - 65
     - -10 to 0
     - -4.2, -4.4, -9.8, -7.7
     - -0.5, -0.7, -6.3, -5.8
     - +20.9, +23.2, +28.5, +28.4
     - 20.4
     - +12.9
   * - ready_lag_m58
     - 58
     - -9 to 1
     - -12.5, -12.9, -6.1, -6.3
     - -1.4, +0.7, -7.3, -7.4
     - +21.2, +21.0, +26.7, +27.0
     - 19.4
     - +13.0
   * - ready_lag_m40
     - 40
     - -7 to 3
     - -4.4, -4.7, -0.8, +1.3
     - -6.9, -7.4, -2.6, -2.3
     - +22.3, +22.9, +19.3, +17.9
     - 15.4
     - +15.8
   * - ready_lag_m25
     - 25
     - -9 to 1
     - -9.7, -8.0, -3.9, -4.0
     - +4.5, -8.0, -2.9, -3.0
     - +12.6, +28.0, +23.7, +19.2
     - 16.2
     - +20.3
   * - ready_lag_m0
     - 0
     - -9 to 1
     - -12.9, -17.5, -15.8, -14.1
     - +0.6, +4.8, +1.3, +4.8
     - +13.9, +17.0, +18.1, +14.1
     - 14.5
     - +36.1

The first try of ``ready_lag_m40`` used the window -9 to 1 ps and stopped
at the tree stage, as it must, with ``u_partition3`` at +1.3 ps.

The input hold margin buys little hold at the top. The partition's ready
paths to the commit output queue have too little setup to take padding
(the queue's registers are clocked 40 ps before the partition's reference
register), so hold repair stops at the setup margin with them still short,
and those paths set the pin's hold whatever the margin. From 65 ps to 0 ps
the least hold plus lag fell by 5.9 ps and the partition's setup rose by
23.2 ps.

Across these runs the routed lag came between 3.6 ps earlier and 8.7 ps
later than the tree stage's estimate, and the tree brought the partitions
between 17.5 ps early and 1.3 ps late before any buffer.

Integration builds
------------------

The runs above kept release 1.2's sessions and partitions. The integration
builds of release 1.3 add the sessions that read port budgets as sign-off
does, the spare cells and the new repair margins, and each rebuilt the
partition, so the ready's hold behind the partition pin changed with each
(hold plus lag, least of four pins: 1.6, 4.0 and 4.9 ps at 800 MHz in
``integration_1`` to ``integration_3``; -11.6 and 1.3 ps at 1 GHz in
``integration_1`` and ``integration_2``). The tree's own lag moved far more
than in the runs above, between 25 ps early and 1 ps late, and a balance
buffer came out 4 to 10 ps later once routed than the tree stage's
estimate, so a narrow window filled with buffers left the ready pins with
less hold than the tree's own lag.

.. list-table::
   :header-rows: 1

   * - run
     - window (ps)
     - tree's lag p0 to p3 (ps)
     - routed lag p0 to p3 (ps)
     - ready hold fast, p0 to p3 (ps)
     - ready hold slow, least (ps)
   * - 800 MHz ``integration_3``
     - -9 to 1
     - -20.4, -24.9, -14.1, -10.2
     - +4.7, +3.5, -2.0, +1.1
     - +1.3, +1.4, +7.6, +3.9
     - +25.9
   * - 800 MHz ``integration_4``
     - -25 to -1
     - -20.4, -24.9, -14.1, -9.9
     - -20.4, -22.1, -12.2, -11.0
     - +25.9, +25.9, +15.7, +16.7
     - +52.1
   * - 1 GHz ``integration_2``
     - -13 to -3
     - -24.2, -24.3, -17.2, -19.8
     - -1.7, +0.4, -1.8, +1.8
     - +3.0, +2.4, +8.9, +5.7
     - -2.2
   * - 1 GHz ``integration_3``
     - -20 to -10
     - -2.7, -2.7, -2.7, -1.1
     - stopped at the tree stage, as it must
     -
     -

In ``integration_2`` of the 1 GHz grade two partitions had taken RVT trim
cells, behind which their lag was 6 to 7 ps larger at the slow corner than
at the fast one, and the ready pins there missed hold by 2.2 ps at the
slow corner. The trim cells are now the tree's own LVT buffers alone.

Settings
--------

Both grades: the window runs from -25 to -1 ps at the fast corner, so that
it takes in every lag that the tree gave in these layouts and a partition
keeps its own lag unless the tree brings it more than 25 ps early. The
latest edge leaves the top's 2 ps hold margin at the least hold plus lag
of the last build of each grade (4.9 ps at 800 MHz, 1.3 ps at 1 GHz, with
a routed lag within 3.7 ps of the estimate for a partition without
buffers, as in every run here).

800 MHz: no extra input hold margin on ``commit_ready``, since from 0 to
65 ps the margin raised the least hold plus lag by 5.9 ps and cost the
partition 23.2 ps of setup. The entry stays at 0 ps so that the ready's own
repair runs as in ``ready_lag_m0``.

1 GHz: the 50 ps margin stays.

Open
----

- The window bounds the tree stage's estimate only. A partition that the
  tree brings later than -1 ps stops the stage, and no buffer can bring it
  earlier. Moving such a partition's clock pin up the tree was tried on a
  copy and did not converge on the tree stage's estimates: a buffer beside
  an upper tree net with a long wire to the partition came out later, and
  one beside the partition loaded the upper net and moved the other
  partitions by up to 12 ps. It is not in the flow.
- The ready's hold behind the partition pin changes with each partition
  layout, by up to 13 ps between the builds above, so the window's latest
  edge holds only for the partitions that it was measured on.
- The 800 MHz partition's setup comes back to +33.5 ps at its routed ECO
  (+36.1 ps in ``ready_lag_m0``), not to release 1.1's +50.2 ps, which had
  hold cells on the top's ready net. The flavour recovery then spends it
  down to the partition's setup margin.
