include = "signoff/center.limits.toml"
design = "designs/center.json"

[files]
synth = "build/synth/center/netlist.v"
def = "build/layout/center/final.def"
gds = "build/layout/center/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/center_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/center_shift.sdc"]
