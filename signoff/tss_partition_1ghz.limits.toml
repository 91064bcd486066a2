# Riesa-TSS partition, 1 GHz speed grade: the specification's limits
#
# The same partition as in the 800 MHz release, with its clock 25% faster
# and its outline kept. Clock uncertainty stays at the 800 MHz figures in
# picoseconds.

kind = "block"
kit = "asap7"

# planned ceiling: twice the partition's estimate of 24,000 cells
cells = 48000

# 3% at 1.25 times the worst-load power, 1.0% of it at this level, read at 1.0 times
[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# the 800 MHz release's outline (66.096 x 149.580 um), kept so that the grade drops into its place
[[goal]]
figure = "die_area_um2"
max = 9887
