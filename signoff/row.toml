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

[[timing.port]]
name = ["north*"]
modes = ["shift"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["south*"]
modes = ["shift"]
input_ns = [0.0, 0.305]
output_ns = [0.0, 0.305]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["noc_rx_*", "noc_tx_*"]
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.305]
output_ns = [0.0, 0.305]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 2.000]
output_ns = [0.0, 2.000]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "switch_tile"

[[macro]]
name = "switch_center"

[[mutants.keep]]
module = "clock_gate"
reason = "the wrapper of the kit's clock-gate cell, whose only mutable points are the cell's pins. Its test enable acts only in scan shift, which no functional run drives."
