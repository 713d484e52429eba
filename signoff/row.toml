include = "signoff/row.limits.toml"
design = "designs/row.json"

[files]
synth = "build/synth/row/netlist.v"
def = "build/layout/row/final.def"
gds = "build/layout/row/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/row_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/row_shift.sdc"]
