# 800 MHz grade settings

# Synthesis flavours: every flavour is open to the logic and the registers,
# and SLVT is priced well above its area, which holds it near 2% of the cells
set synth_barred_logic_flavours {}
set synth_register_flavour      {}
set synth_leak_price            0.3

# Keep hold cells off the commit ready path, as the 1 GHz grade does: at
# the top from each commit ready port to its partition's pin, in the
# partition on the port's net and its input buffer's. The partition pads the
# branches behind that net instead. Its ready paths to the output queue
# have too little setup to take much padding, so an input hold margin
# barely moves the pin's hold at the top: from 0 to 65 ps it raised the
# pin's hold with the lag added back by 5.9 ps and cost the partition 23.2
# ps of setup (runs ready_lag_m0 to ready_lag_1). The margin is therefore 0
# ps, and the pins' hold comes from the partitions' lag window. The entry
# stays so that the ready's repair runs as in those runs.
set hold_free_ports    {commit0_ready commit1_ready commit2_ready commit3_ready commit_ready}
set hold_free_pin      commit_ready
set input_hold_margins {commit_ready 0}

# Repair holds slew and load to the kit's limits
set repair_slew_margin 0

# Registers that placement leaves where it puts them
set registers_at_loads {}

# Repair the slew of nets that the test pins hold constant in every mode,
# as the 1 GHz grade does. The grade's top on commit 7601a06, the first
# release 1.2 run, failed sign-off on 0.356 to 0.360 ns of slew (limit 0.32 ns)
# at the slow corner on the inverted scan enable that gates the bin buffer
# banks and the draw-state table, 20.6 fF of wire on an INVx1, which the
# flow's own timing took as a constant net.
set repair_test_nets 1
