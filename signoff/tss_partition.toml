include = "signoff/tss_partition.limits.toml"
design = "designs/tss_partition.json"

[files]
synth = "build/tss_partition/synth/tss_partition.v"
def = "build/tss_partition/final/tss_partition.def"
gds = "build/tss_partition/final/tss_partition.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tss_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tss_partition/shift.sdc"]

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
# The top's budgets hold at its own ports, in shares of the 1250 ps cycle.
# A partition input arrives later by the BUFx2 that drives the port, the top's
# input buffer, the clamp that gates handshake inputs and the wire to the
# partition's edge (70 ps). A partition output leaves earlier by the wire, the
# isolation clamp and the top's output buffer (60 ps). Inputs from the top's
# own registers (relay register, clamp-enable register) count their
# clock-to-output time and the strip wiring.
#
#   commit_ready         0.950 ns: flat timing at the first full pass found it
#                        at the pin 0.908 ns after the mean clock (input buffer,
#                        clamp, hold buffer, wire); 42 ps of margin on that
#   commit outputs       0.812 + 0.060 = 0.872 ns
#   shader inputs        0.625 + 0.070 = 0.695 ns (req_ready, rsp_valid, rsp_data)
#   shader outputs       0.625 + 0.060 = 0.685 ns (req_valid, req_data, rsp_ready)
#   quad_valid, data     0.500 ns (relay register and south strip, 40%)
#   quad_ready           0.625 ns (clamp, relay hold and distributor, 50%)
#   idle, error          0.625 ns (clamp and north strip to the control column)
#   rst_n                0.120 ns (clamp-enable register below, 60 ps clock to output, wire)
#   scan_in, scan_out    0.625 ns (50%, as in shift)
[[timing.port]]
name = "commit_*"
modes = ["func"]
input_ns = [0.0, 0.950]
output_ns = [0.0, 0.872]

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.695]
output_ns = [0.0, 0.685]

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.695]
output_ns = [0.0, 0.685]

[[timing.port]]
name = "quad_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "idle"
modes = ["func"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "error"
modes = ["func"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.120]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.625]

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

# SRAM power for IR, one access a cycle
[power]
macro_mw.fakeram7_128x64 = 2.5
macro_mw.fakeram7_64x256 = 6.0

# The released base layers: every instance's name, master, place and
# orientation, fill and taps included, as the release commits them
[[rebuilt]]
committed = "signoff/base/tss_partition.digest"
built = "build/tss_partition/final/tss_partition.digest"
