# Riesa-TSS partition, compact derivative: the specification's limits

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
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# compact outline, 10% smaller than the released 9,887 um2, at about 66% utilization
[[goal]]
figure = "die_area_um2"
max = 8900
