# Compact derivative settings (release 1.5): revision 2 at the 800 MHz grade,
# laid out again in an outline about 10% smaller. Read over the 800 MHz
# grade's settings, which it sources first; the settings that both released
# levels share (flow/common/settings.tcl) are left as they are, since they
# size the released partition's queue band and the top's rows (doc/plan.rst,
# Compact derivative).

source [file join [file dirname [info script]] 800mhz.tcl]

# Utilization target over the row area, the top of the band that the
# floorplan stages allow, and the floorplan check's target in percent
set target_utilization   0.66
set utilization_ceiling  0.68
set floorplan_check_target 66.0

# Bump map of the smaller die: four rows on the 50 um pitch, by the released
# rule per region (doc/plan.rst, Compact derivative)
set bump_map flow/grades/compact_bumps.csv

if {[info exists level] && $level eq "tss_partition"} {
  # The partition keeps the released height and derives its width at it,
  # within the specification's die_area_um2 goal of 8,900 um2
  set fixed_die_height 149.58
  set die_area_limit   8900.0
}

if {[info exists level] && $level eq "riesa_tss"} {
  # Outline from the compact partition's width and the columns sized at
  # 66% (doc/plan.rst, Compact derivative), within the goal of 52,500 um2
  set frozen_die {308.880 169.830}
  set west_width 42.336
  set east_width 6.480
}

# Setup reserve for later metal changes, in ps (doc/plan.rst, Compact
# derivative; design review row 38). Every repair from the tree on, the
# routed timing ECO included, repairs setup to the reserve on top of the
# level's own margin, which covers how much kinder the layout's timing reads
# than sign-off's; the flavour recovery stops at the same floor. Sign-off
# then reads at least the reserve at both levels.
set setup_reserve 10
if {[info exists setup_margin]} {
  set setup_margin [expr {$setup_margin + $setup_reserve}]
}

if {[info exists level] && $level eq "riesa_tss"} {
  # Partition clock lag window (design review row 39). The compact
  # partition's hold plus lag at its ready pins is estimated before the
  # top's first tree (scripts/ready_lag_estimate.tcl, make ready-lag-estimate)
  # from the top's placement and the partition's views. On the released 800
  # MHz top that estimate read 67.5 to 69.7 ps above the routed figure, pin
  # for pin (run compact_lag_1), so the largest offset is taken off. The
  # window's latest edge is that figure less the top's 2 ps hold margin and
  # the 3.7 ps allowance from estimated to routed lag; the script fails on a
  # window past it. Its early edge takes in the tree's own lags. The fallback
  # for a partition that lands late is the input hold margin on the ready
  # branches inside the partition (input_hold_margins).
  set ready_estimate_offset -69.7
  set lag_allowance 3.7
  set partition_clock_lag -9
  set partition_lag_window 12
}

# The spare list gives each spare's dont_touch mark as the database holds
# it: yes on the logic and tie cells, no on the flops, which the clock tree
# builder must be free to reach
set spare_list_dont_touch 1

if {[info exists level] && $level eq "riesa_tss"} {
  # Top grid, sized from the drop (doc/plan.rst, Compact derivative). The
  # smaller die loses the east column of bump sites, and with them four of
  # VSS's sixteen bumps, all four in or next to the middle rows. With the
  # 800 MHz grid the first routed compact top read VSS at 1.80% (limit
  # 1.6%) in the middle of u_partition2, 75 um from the VSS bump rows at the
  # partitions' edges, where VDD_AON and VDD_SHD read 1.25% (run compact_1).
  # The grid keeps its layers and takes the 1 GHz grade's sizes, which
  # carried VSS from 1.74% to 1.48% there on the same layers: VSS on the
  # mesh's empty M9 tracks over the partitions, VDD_AON on the empty M8
  # tracks, the columns' strip straps across the partition row, and M7
  # over the partitions 0.608 um wide every 1.664 um.
  set m7_width 0.608
  set m7_dense_pitch 1.664
  set strip_tracks_completed 1
  set empty_tracks_filled 1
  # With these sizes the first compact top had 11 router spacing faults on
  # M8, where the VDD_AON straps on the empty tracks end 0.884 um short of
  # the control column's VSS straps on the same tracks (wide metal needs 1.0
  # um); those straps' ends are pulled back (run compact_2)
  set trim_strap_ends 1
}
