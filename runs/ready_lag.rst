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

Settings
--------

800 MHz: no extra input hold margin on ``commit_ready`` (the entry stays
at 0 ps, so that the ready's own repair runs as in ``ready_lag_m0``), and a
window from -9 to 1 ps. At the latest edge, 8.7 ps later once routed, the
least hold plus lag of 14.5 ps leaves 4.8 ps of hold at every pin, above
the top's hold margin (2 ps, 4 ps before release 1.3).

1 GHz: the 50 ps margin stays, and the window runs from -13 to -3 ps. In
run ``ready_lag_1ghz`` the tree brought
partitions 0 and 1 at -4.6 ps and partitions 2 and 3 at -18.3 ps, and the
routed lags came to -10.6, -11.5, -11.2 and -8.8 ps, 0.2 to 6.8 ps earlier
than the estimates. The ready pins had +12.4, +14.3, +17.0 and +14.4 ps of
hold and +38.8, +35.9, +39.5 and +46.6 ps of setup, against +10.3 and
+12.3 ps of setup at partitions 2 and 3 in release 1.2, whose partitions
led by 28 ps. The least hold plus lag was 1.8 ps, so at the latest edge
the pins keep 4.8 ps when the routed lag comes no later than the estimate,
as in both of the grade's layouts.

Open
----

- A partition that the tree brings later than the window's latest edge
  stops the stage, and no buffer can bring it earlier. Moving such a
  partition's clock pin up the tree was tried on a copy and did not
  converge on the tree stage's estimates: a buffer beside an upper tree
  net with a long wire to the partition came out later, and one beside the
  partition loaded the upper net and moved the other partitions by up to
  12 ps. It is not in the flow.
- The 800 MHz window's latest edge sits 0.3 ps above the latest tree
  arrival seen (+1.3 ps in ``ready_lag_m40``), and the 1 GHz pins' hold rests
  on two layouts whose routed lags came early.
- The partition's setup comes back to +36.1 ps, not to release 1.1's
  +50.2 ps, which had hold cells on the top's ready net. The rest would need
  the partitions to lead the top registers, which the tree does not give,
  or the output queue's registers clocked nearer the reference.
