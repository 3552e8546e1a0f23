include = ["signoff/qrx_top.limits.toml", "signoff/qrx_top.common.toml"]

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

# PARTITIONS
[[macro]]
name = "qrx_pipe"
lef = "build/qrx_pipe/qrx_pipe.lef"
gds = "build/qrx_pipe/qrx_pipe.gds"
lib = { slow = "build/qrx_pipe/qrx_pipe_SS.lib", typical = "build/qrx_pipe/qrx_pipe_TT.lib", fast = "build/qrx_pipe/qrx_pipe_FF.lib" }

