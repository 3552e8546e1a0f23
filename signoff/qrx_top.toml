include = "signoff/qrx_top.limits.toml"
design = "designs/qrx_top.json"

[files]
synth = "build/qrx_top/synth.v"
def = "build/qrx_top/place.def"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/qrx_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qrx_top.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops are swapped to scan flops after the floorplan and stitched by location after global placement"

# PORT BUDGETS IN SHIFT
# The functional budgets are the specification's; in shift the data ports are
# idle and take their functional budget, and the scan ports a quarter of the
# 10 ns shift period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["ingress*", "egress*", "miss_*"]
modes = ["shift"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name = ["cmd_*"]
modes = ["shift"]
input_ns = [0.0, 0.423]
output_ns = [0.0, 0.423]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# PARTITIONS
[[macro]]
name = "qrx_pipe"
lef = "build/qrx_pipe/qrx_pipe.lef"
gds = "build/qrx_pipe/qrx_pipe.gds"
lib = { slow = "build/qrx_pipe/qrx_pipe_SS.lib", typical = "build/qrx_pipe/qrx_pipe_TT.lib", fast = "build/qrx_pipe/qrx_pipe_FF.lib" }

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# COVERAGE
[[coverage.exclude]]
module = "qrx_pipe_regs"
text = ["default: reg_rdata <= '0;"]
reason = "the slice sends a pipe only register addresses 0 to 2, and the pipe is driven only through the top"

[[coverage.exclude]]
module = "qrx_reg_master"
text = ["default: begin"]
reason = "the access state uses three of its four codes and is reset, so no input reaches the fourth"

[[coverage.exclude]]
module = "qrx_slice"
text = ["default: begin"]
reason = "the register state uses three of its four codes and is reset, so no input reaches the fourth"
