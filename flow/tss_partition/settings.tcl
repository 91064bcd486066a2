# Partition settings

set sram_masters {fakeram7_64x256 fakeram7_128x64}

# Routing and pins
set signal_layers   M2-M6
set top_route_layer M6
set pin_layer       M5
set power_pin_layer M6

# Growth from the scan netlist to placement, as measured: taps, port
# buffers, the scan enable tree and repair
set placement_growth 0.06

# Outline of a fixed width, with the height derived from the netlist up to the
# outline fixed at RTL freeze (the specification's die_area_um2 goal)
set die_width   66.096
set frozen_die_height 149.58
set core_margin {1.08 1.08 0.864 0.864}

# Keep-outs around the SRAMs {left bottom right top}; their pins face west
set staging_halo    {4.32 1.08 0 0.54}
set descriptor_halo {4.32 0 0 1.08}
set staging_gap     0.96

# Scan
set scan_chain_count 4
# Chains run out and back along bands, both ends near the scan pins
set scan_order bands
set scan_first_port  0
set scan_enable_fanout 24

# Spare clusters: a spread of three bands of equal row area, each cut into
# three pieces, and one beside each unit below, found by its cells' names
# {name region patterns}. The dispatch select is combinational, so its
# cluster sits among the ready and head registers that feed it.
set spare_spread {3 3}
set spare_clusters {
  commit_queue    core {u_staging.u_commit.u_output.*}
  dispatch_select core {u_window.ready* u_window.from_head*}
  scoreboard      core {u_scoreboard.*}
}

# Modes timed from the clock tree on
set modes {func shift}

# Clock routing layers
set clock_layers M4-M6

# SRAMs clocked ahead of the registers' mean, in ps {instance pattern advance}.
# Every SRAM input needs 55 ps of hold, derate included, and every path into
# the SRAMs had over 170 ps of setup slack after the tree, so an earlier SRAM
# clock spares the hold buffers.
set sram_clock_advance {* 25}

# Repair margins, in ps. The routed partition's own timing reads setup at
# most 4.2 ps kinder than sign-off, on the paths from the inputs, and hold
# at most 0.25 ps kinder, on the paths to the outputs; inside, flat timing
# and the partition's views agree within 0.5 ps (runs/margins.rst, run
# integration_1). The margins round both up.
set setup_margin 5
set hold_margin 2

# Hold margin of paths from the inputs, in ps. At the top each input comes
# through the top's buffer and clamp or from a relay register, some 20 ps
# at the fast corner, so the inputs keep no more than a token margin.
set hold_input_margin 2
