# Top settings

set sram_masters {fakeram_256x64 fakeram7_64x256}
set partition_master tss_partition

# Routing and pins
set signal_layers   M2-M7
set top_route_layer M7
set pin_layer_horizontal M4
set pin_layer_vertical   M5
set power_pin_layer M9

# Outline: columns and strips around four partitions in a row, which come to
# the outline fixed at RTL freeze (the specification's die_area_um2 goal)
set frozen_die {340.848 169.83}
set core_margin   {1.08 1.08 0.864 0.864}
set west_width    45.36
set east_width    7.776
set channel_width 4.32
set north_strip   6.21
set south_strip   11.88

# Growth from the scan netlist and port buffers to placement, as measured:
# endcaps of the many short rows, the scan enable tree and repair
set placement_growth 0.11

# M7 straps: 0.544 um, at 10.8 um in the columns and strips. Over the
# partitions the top routes almost nothing on M7 (under 200 um of signal
# wire at the first full pass), so M7 there carries VDD_SHD and VSS straps at
# a fifth of that pitch: half the layer, as much vertical conduction again as
# M9, and a via stack down to the partitions' M6 pins every 2.16 um. The
# channels keep their M7 tracks for signals.
set m7_width 0.544
set m7_dense_pitch 2.16

# The columns' M8 straps in the strips stop at the partitions' grids, and
# one mesh track in four over the partitions stays empty
set strip_tracks_completed 0
set empty_tracks_filled 0

# Keep-outs around the SRAMs {left bottom right top}; their pins face west
set sram_halo {4.32 1.08 0 1.08}

# Least height of a strip's row band
set min_band_height 0.54

# Scan
set scan_chain_count 4
# Chains follow one curve over the die, each clock domain in one piece, so that
# only one chain changes clock
set scan_order curve
set scan_first_port  0
set scan_enable_fanout 24

# Spare clusters, one in each region of rows {name region patterns}: the
# west column beside the distributor, the control column beside the
# register block and the power control, and each band beside its clamps'
# enable registers, or in the band's middle where they are placed elsewhere
set spare_spread {}
set spare_clusters {
  west   west   {u_distributor.*}
  east   east   {u_regs.* u_power_ctrl.*}
  north0 north0 {u_clamp_north0.*}
  north1 north1 {u_clamp_north1.*}
  north2 north2 {u_clamp_north2.*}
  north3 north3 {u_clamp_north3.*}
  south0 south0 {u_clamp_south0.*}
  south1 south1 {u_clamp_south1.*}
  south2 south2 {u_clamp_south2.*}
  south3 south3 {u_clamp_south3.*}
}

# Modes timed from the clock tree on
set modes {func func_shd_off shift}

# Clock routing layers
set clock_layers M4-M7

# SRAMs clocked ahead of the registers' mean, in ps {instance pattern advance},
# the first match counting. Every SRAM input needs 55 ps of hold, derate
# included, and every path into them had over 400 ps of setup slack after
# the tree. The draw-state table is written from the control clock's
# staging registers, whose tree shares no cell with the core clock's, so
# those paths carry the whole early and late derate as well.
set sram_clock_advance {u_draw_state.* 60 * 25}

# Repair margins, in ps. The ECO stage mends timing on the routed top's own
# extraction, which is sign-off's, and the layout's sessions count the port
# budgets as sign-off does, one mode at one corner at a time. At the fast
# corner the layout still reads hold up to 1.6 ps kinder than sign-off, from
# the choice of the budgets' reference register among those within
# hundredths of a ps of the mean, and up to 0.3 ps between the timers. At
# the slow corner it reads setup at most 1.1 ps kinder on the port paths
# and 0.7 ps inside (runs/hold_correlation.rst, run corr_1ghz_top).
set setup_margin 2
set hold_margin 2
set hold_input_margin 2

# No hold repair on the tree's placement estimates: there the control clock's
# tree came out 15 to 35 ps earlier than routed, and the 394 hold buffers then
# put on the SRAMs' inputs all had over 17 ps of slack once routed
# (runs/hold_buffers.rst). Hold is repaired from global route on.
set cts_repair_hold 0

# Lag of the partitions' registers behind the top registers' mean arrival
# at the fast corner, in ps, and the window around it. The tree brought the
# partitions between 25 ps early and 1 ps late in the layouts of both
# grades (runs/ready_lag.rst), and a balance buffer came out up to 10 ps
# later once routed than the tree stage's estimate, while a partition that
# keeps the tree's lag moved by less than 4 ps. In run integration_3 the
# ready pins' hold with the lag added back was 4.9 ps at the least, so the
# window's latest edge at -1 ps leaves the top's 2 ps hold margin, and its
# early edge takes in every lag that the tree gave.
set partition_clock_lag -13
set partition_lag_window 12

# Delay cells that the last balance buffer of a partition may take, all in
# the tree's own flavour, so that the lag tracks the tree between corners
set clock_trim_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L}
