design = "designs/qrx_pipe.json"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched by location after global placement"

# PORT BUDGETS
# The partition's budgets follow from the top's ECO budgets plus the 45 ps
# route from a top port to the partition pin, and from a slice register for
# the north-edge ports (the specification, section Port budgets).
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["in_*"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

[[timing.port]]
name = ["out_*", "desc_*"]
input_ns = [0.0, 0.534]
output_ns = [0.0, 0.534]

[[timing.port]]
name = ["cmd_*", "miss_*", "reg_*", "evt_*", "rst_n"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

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
