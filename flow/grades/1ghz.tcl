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
