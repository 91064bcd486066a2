include = "signoff/tss_partition_1ghz.limits.toml"
design = "designs/tss_partition_1ghz.json"

[files]
synth = "build/1ghz/tss_partition/synth/tss_partition.v"
def = "build/1ghz/tss_partition/final/tss_partition.def"
gds = "build/1ghz/tss_partition/final/tss_partition.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tss_partition_1ghz/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tss_partition_1ghz/shift.sdc"]

# SRAMs, with models of our own where the kit ships a stub
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

# The bin buffer's SRAM, which the top's bench around the partition needs
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# Port budgets
#
# The top's budgets hold at its own ports, in shares of the 1000 ps cycle and
# 650 ps on the commit ports. The allowances between the top's ports and the
# partition's pins are those of the 800 MHz grade: an input arrives 70 ps
# later, an output leaves 60 ps earlier. Inputs from the top's own registers
# count their clock-to-output time and the strip wiring.
#
#   commit_ready         0.755 ns: the top's 0.650 ns, then its input buffer,
#                        the clamp and the wire, with no hold cell on the net;
#                        at the first global route the top read the ready
#                        0.744 ns after its mean clock against this view;
#                        0.011 ns of margin on that
#   commit outputs       0.650 + 0.060 = 0.710 ns
#   shader inputs        0.500 + 0.070 = 0.570 ns (req_ready, rsp_valid, rsp_data)
#   shader outputs       0.500 + 0.060 = 0.560 ns (req_valid, req_data, rsp_ready)
#   quad_valid, data     0.400 ns (relay register and south strip, 40%)
#   quad_ready           0.500 ns (clamp, relay hold and distributor, 50%)
#   idle, error          0.500 ns (clamp and north strip to the control column)
#   rst_n                0.120 ns (clamp-enable register below, 60 ps clock to output, wire)
#   scan_in, scan_out    0.500 ns (50%, as in shift)
[[timing.port]]
name = "commit_*"
modes = ["func"]
input_ns = [0.0, 0.755]
output_ns = [0.0, 0.710]

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.570]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.570]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "quad_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "idle"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "error"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.120]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement; the RTL ties scan_out low and leaves scan_in unread"

# SRAM power for IR, one access a cycle at 1 GHz: the 800 MHz figures at
# the same energy per access, times 1.25
[power]
macro_mw.fakeram7_128x64 = 3.125
macro_mw.fakeram7_64x256 = 7.5

# The released base layers: every instance's name, master, place and
# orientation, fill and taps included, as the release commits them
[[rebuilt]]
committed = "signoff/base/tss_partition_1ghz.digest"
built = "build/1ghz/tss_partition/final/tss_partition.digest"
