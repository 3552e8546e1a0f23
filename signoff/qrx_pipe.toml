include = ["signoff/qrx_pipe.limits.toml", "signoff/qrx_pipe.common.toml"]

# A run can read a saved copy of the layout with -D layout=FOLDER.
[vars]
layout = "build/qrx_pipe"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/qrx_pipe.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/qrx_pipe.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qrx_pipe.sdc"]

