# Riesa-TSS top level, compact derivative: the specification's limits

kind = "block"
kit = "asap7"

# planned ceiling: twice the top's own estimate of 14,000 cells
cells = 28000

# 3% at 1.25 times the worst-load power, 2.0% of it at this level, read at 1.0 times
[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func", "func_shd_off"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "ctl_clk"
modes = ["func", "func_shd_off"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# port budgets in the functional modes
[[timing.port]]
name = "commit*"
modes = ["func", "func_shd_off"]
input_ns = [0.0, 0.812]
output_ns = [0.0, 0.812]

[[timing.port]]
name = "rast_*"
modes = ["func", "func_shd_off"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "shader*"
modes = ["func", "func_shd_off"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "bin_*"
modes = ["func", "func_shd_off"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "axi_*"
modes = ["func", "func_shd_off"]
input_pct = [0, 50]
output_pct = [0, 50]

# port budgets in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# drivers and loads in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# sustained full-rate workload, quads committed per 1000 cycles
[[goal]]
figure = "bench_quads_per_kcycle"
min = 980

# rasterizer port to dispatch port, no older quad at the position, no contention
[[goal]]
figure = "bench_dispatch_latency_cycles"
max = 10

# compact outline, about 10% smaller than the released 57,887 um2, at about 66% utilization of the top's own logic
[[goal]]
figure = "die_area_um2"
max = 52500
