include = ["signoff/riesa_tss_1ghz.limits.toml", "signoff/riesa_tss_1ghz.bumps.toml"]
design = "designs/riesa_tss_1ghz.json"

# The top carries four hardened partitions and twelve SRAMs inside them
patience = 3

# The control clock is the core clock divided by two outside the block, edge-aligned
related_clocks = [["clk", "ctl_clk"]]

[files]
synth = "build/1ghz/riesa_tss/synth/riesa_tss.v"
def = "build/1ghz/riesa_tss/final/riesa_tss.def"
gds = "build/1ghz/riesa_tss/final/riesa_tss.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/riesa_tss_1ghz/func.sdc"]

[[mode]]
name = "func_shd_off"
sdc = ["constraints/riesa_tss_1ghz/func_shd_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/riesa_tss_1ghz/shift.sdc"]

# SRAMs, with models of our own where the kit ships a stub
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

# The partition, hardened once and placed four times
[[macro]]
name = "tss_partition"
lef = "build/1ghz/tss_partition/final/tss_partition.lef"
gds = "build/1ghz/tss_partition/final/tss_partition.gds"
lib = { slow = "build/1ghz/tss_partition/final/tss_partition_slow.lib", typical = "build/1ghz/tss_partition/final/tss_partition_typical.lib", fast = "build/1ghz/tss_partition/final/tss_partition_fast.lib" }
report = "build/signoff/tss_partition_1ghz/report.json"

# Scan lockup latch where a top chain passes between the clk and ctl_clk flops
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a DLLx1 lockup latch clocked like the flop before it, so that the hold check across the domains moves back half a shift cycle (Robust timing closure in scan shift using sequential gates, Scan Chains)"

# Asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["shd_power_good"]
reason = "power good comes from the package regulator at any time and passes the two-flop synchronizer of the power control"

[[crossing]]
scheme = "reset"
modes = ["func", "func_shd_off"]
from = ["rst_n", "ctl_rst_n"]
reason = "each reset pin passes the two-flop synchronizer of its own domain, which synchronizes assertion and release"

# Scan ports in the functional modes, at half the core cycle as in shift
[[timing.port]]
name = "scan_in*"
modes = ["func", "func_shd_off"]
input_pct = [0, 50]

[[timing.port]]
name = "scan_out*"
modes = ["func", "func_shd_off"]
output_pct = [0, 50]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement; the RTL ties the top's scan outputs low and leaves its scan inputs unread"

# SRAM power for IR, one access a cycle at 1 GHz: the 800 MHz figures at
# the same energy per access, times 1.25. The partitions' own SRAMs count in
# each partition's run, which the top takes.
[power]
macro_mw.fakeram_256x64 = 3.75
macro_mw.fakeram7_64x256 = 7.5

# The released base layers: every instance's name, master, place and
# orientation, fill and taps included, as the release commits them
[[rebuilt]]
committed = "signoff/base/riesa_tss_1ghz.digest"
built = "build/1ghz/riesa_tss/final/riesa_tss.digest"
