# 1 GHz grade settings

# Synthesis flavours: LVT logic, with SLVT on the critical cones at a price
# that keeps it well inside its quarter of the cells. Registers stay RVT,
# since a faster register launches earlier at the fast corner and every
# hold path, scan links included, would pay for it.
set synth_barred_logic_flavours {R}
set synth_register_flavour      R
set synth_leak_price            0.3

# Keep hold cells off the commit ready path: at the top from each commit
# ready port to its partition's pin, in the partition on the port's net and
# its input buffer's. The partition pads the branches behind that net with
# enough margin that the top needs no hold cell. At the first global route
# with 30 ps the top still missed hold at the pin by 11.3 ps at the fast
# corner: its ready reached the pin 29 ps after the top registers' mean,
# and the view asked for 40 ps, since the top's tree carries the early and
# late derate apart. The ready's budget leaves the partition room for 50.
# Shader request ready takes 40 ps more, since at the top its setup window
# is too narrow for hold cells there.
set hold_free_ports    {commit0_ready commit1_ready commit2_ready commit3_ready commit_ready}
set hold_free_pin      commit_ready
set input_hold_margins {commit_ready 50 req_ready 40}

# Lag of the partitions' registers behind the top registers' mean at the
# fast corner, in ps, and the window around it. The commit ready pin's hold
# and setup fall on the same three gates in the partition, so only the
# clocks can move its window. In run integration_2 the ready pins' hold
# with the lag added back was 1.3 ps at the least, so a partition that
# keeps the lag the tree gives it, within 1.5 ps once routed, leaves the
# top's 2 ps hold margin at a lag of -1 ps. The tree brought the partitions
# 17 to 24 ps early there and 1 to 3 ps early in run integration_3, so the
# window spans both. Balance buffers came out up to 10 ps later once routed
# than the tree stage's estimate, so a partition that the tree brings early
# stays near the window's early edge.
set partition_clock_lag -13
set partition_lag_window 12

# Control clock balance tolerance, as in release 1.2
set clock_balance_tolerance 15

# Slew and load margin of repair, in percent. The first sign-off of the
# grade's partition read 0.353 ns of slew at 22 clock gates' test enables
# (limit 0.32 ns) on a net that the layout's own extraction held within it.
set repair_slew_margin 15

# Top grid, for the grade's drop at 25% more current. At the first routed
# top the drop analysis read VDD_AON 1.92% at the south strip's east end and
# VSS 1.74% in the middle of a partition, against 1.6% (runs/grade_ir.rst).
# The south strip had one VDD_AON M8 strap from the west column's bumps and
# the north strip one VSS strap; the columns' second strap in each stops at
# the partitions' grids. Over the partitions one mesh track in four was
# empty on M8 and M9, so VSS had 5 M9 straps to a partition against
# VDD_SHD's 9, and reached a partition's middle from the bump rows at its
# edges, 75 um away. M7 over the partitions takes the widest strap that the
# kit allows at an odd number of minimum widths (19 x 32 nm), at 1.664 um,
# 26 of M7's 64 nm tracks.
set m7_width 0.608
set m7_dense_pitch 1.664
set strip_tracks_completed 1
set empty_tracks_filled 1

# Registers moved beside the cells that they drive after global placement,
# for legalization to settle. At one of the grade's placements the port
# enable registers of the north clamps of partitions 2 and 3 landed in the
# south strip, beside the power control and the core reset synchronizer
# that feed them, and their commit valid outputs missed by 55 to 90 ps.
set registers_at_loads {u_clamp_north*.open* u_clamp_north*.port_open* u_clamp_south*.open* u_clamp_south*.port_open*}

# Repair the slew of nets that the test pins hold constant in every mode.
# The first sign-off of the grade's top read 0.415 ns of slew (limit
# 0.32 ns) on the inverted scan enable that gates the west column's three
# SRAMs, 110 um of wire on an INVx1, which the flow's own timing took as a
# constant net.
set repair_test_nets 1

# Least setup slack at global route for detailed routing to start, in ps.
# Global route reads the commit ready paths 30 to 45 ps worse than the
# routed top does (55.7 ps routed against 14.9 ps at global route, at one
# layout), so a partition that leads the top registers by 44 ps stopped at
# -17.7 ps there. The inputs' budgets now count from the slow corner's own
# reference register, whose late latency came 3.7 ps after that of the
# register picked over every corner, on release 1.2's routed top
# (runs/hold_correlation.rst, Paths to output ports), and the commit ready
# of partition 3 stopped at -26.2 ps on that top's placement.
set route_setup_limit -30
