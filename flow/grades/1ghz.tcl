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
# enough margin that the top needs no hold cell: the top's ready reaches
# the pin about 15 ps after the top registers' mean at the fast corner,
# while the partition's registers lag that mean by 12 to 16 ps and the
# top's tree adds its derate.
set hold_free_ports    {commit0_ready commit1_ready commit2_ready commit3_ready commit_ready}
set hold_free_pin      commit_ready
set input_hold_margins {commit_ready 30}
