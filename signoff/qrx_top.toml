include = "signoff/qrx_top.limits.toml"
design = "designs/qrx_top.json"

# A run can read a saved copy of the layout with -D layout=FOLDER.
[vars]
layout = "build/qrx_top"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/qrx_top.gds"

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

# CROSSINGS
# The core and ring clocks meet only at the ring crossing, a four-phase
# handshake whose request, acknowledge and ready levels are synchronized,
# and whose address, data and status words are held stable while the other
# side takes them (QRX specification, section Ring station and crossing).
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_master.core_ack", "u_reg_master.core_ready", "u_ring_station.ring_req"]
reason = "handshake levels of the ring crossing, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring_station.ring_write", "u_ring_station.ring_wdata", "u_ring_station.ring_addr"]
reason = "request fields that the ring station holds from before it raises ring_req until the acknowledge returns; the core takes them only once ring_req is synchronized"

[[crossing]]
scheme = "qualified"
from = ["u_reg_master.core_status", "u_reg_master.core_rdata"]
reason = "response words that the register master holds from before it raises core_ack until the request falls; the ring station takes them only once core_ack is synchronized"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each pin reset reaches only the first stage of its own domain's reset synchronizer"

# RESERVED INPUTS
[[allow]]
what = "unread_input"
names = ["cmd_data[88]", "cmd_data[89]", "cmd_data[90]", "cmd_data[91]", "cmd_data[92]", "cmd_data[93]",
         "cmd_data[94]", "cmd_data[95]", "cmd_data[96]", "cmd_data[97]", "cmd_data[98]", "cmd_data[99]",
         "cmd_data[100]", "cmd_data[101]", "cmd_data[102]", "cmd_data[103]", "cmd_data[104]", "cmd_data[105]",
         "cmd_data[106]", "cmd_data[107]", "cmd_data[108]", "cmd_data[109]", "cmd_data[110]", "cmd_data[111]",
         "cmd_data[112]", "cmd_data[113]", "cmd_data[114]", "cmd_data[115]", "cmd_data[116]", "cmd_data[117]",
         "cmd_data[118]", "cmd_data[119]", "cmd_data[120]", "cmd_data[121]", "cmd_data[122]", "cmd_data[123]"]
reason = "bits 123:88 of a command are reserved and ignored by the interface's command format, so the command port does not take them"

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
