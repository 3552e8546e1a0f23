include = ["signoff/qrx_top_eco.limits.toml", "signoff/qrx_top.limits.toml", "signoff/qrx_top.common.toml"]

# A run can read a saved copy of the layout with -D layout=FOLDER.
[vars]
layout = "build/qrx_top_eco"

[files]
synth = "build/qrx_top/synth.v"
def = "$layout/final.def"
gds = "$layout/qrx_top.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/qrx_top_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qrx_top_eco.sdc"]

# PARTITIONS
[[macro]]
name = "qrx_pipe"
lef = "build/qrx_pipe_eco/qrx_pipe.lef"
gds = "build/qrx_pipe_eco/qrx_pipe.gds"
lib = { slow = "build/qrx_pipe_eco/qrx_pipe_SS.lib", typical = "build/qrx_pipe_eco/qrx_pipe_TT.lib", fast = "build/qrx_pipe_eco/qrx_pipe_FF.lib" }

# FROZEN BASE
# The command input and ready registers move to the south strip and join
# the clock leaves and scan enable buffers that the base keeps in its room,
# so their clock pins are the only sinks of the tree that change, and every
# leaf of the north strip keeps a sink.
[frozen]
start = "build/qrx_top/final.def"
keep = ["ports", "logic", "clock_tree", "outline"]
except = ["u_cmd_port.*"]
reason = "the ECO revision moves the command input and ready registers, with the logic that only they read, to the south edge, where they join the base's room leaves as clock sinks; no clock cell is added and every north leaf keeps a sink"
