include = ["signoff/qrx_pipe_eco.limits.toml", "signoff/qrx_pipe.limits.toml", "signoff/qrx_pipe.common.toml"]

# A run can read a saved copy of the layout with -D layout=FOLDER.
[vars]
layout = "build/qrx_pipe_eco"

[files]
synth = "build/qrx_pipe/synth.v"
def = "$layout/final.def"
gds = "$layout/qrx_pipe.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/qrx_pipe_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qrx_pipe_eco.sdc"]

# FROZEN BASE
# One ECO serves all eight instances. It may size, add and move cells of the
# data path, but keeps the partition's logic, clock tree, pins and outline.
[frozen]
start = "build/qrx_pipe/final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the ECO revision keeps the base partition's function, clock tree and abstract, so that the top's floorplan and tree stay as they are"
