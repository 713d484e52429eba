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

[[timing.port]]
name = ["west_*", "east_*"]
input_ns = [0.080, 0.345]
output_ns = [-0.112, 0.345]
against = "pin"

[[timing.port]]
name = ["noc_rx_*", "noc_tx_*"]
input_ns = [0.005, 0.550]
output_ns = [0.0, 0.550]
against = "pin"

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.005, 0.355]
output_ns = [0.0, 0.355]
against = "pin"

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.005, 2.050]
output_ns = [0.0, 2.050]
against = "pin"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[mutants.keep]]
module = "clock_gate"
reason = "the wrapper of the kit's clock-gate cell, whose only mutable points are the cell's pins. Its test enable acts only in scan shift, which no functional run drives."
