include = ["signoff/row.limits.toml", "signoff/row_bumps.toml"]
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
lef = "build/handoff/tile/switch_tile.lef"
gds = "build/layout/tile/final.gds"
lib = { slow = "build/handoff/tile/switch_tile_ss.lib", typical = "build/handoff/tile/switch_tile_tt.lib", fast = "build/handoff/tile/switch_tile_ff.lib" }

[[macro]]
name = "switch_center"
lef = "build/handoff/center/switch_center.lef"
gds = "build/layout/center/final.gds"
lib = { slow = "build/handoff/center/switch_center_ss.lib", typical = "build/handoff/center/switch_center_tt.lib", fast = "build/handoff/center/switch_center_ff.lib" }

[[crossing]]
scheme = "other"
from = ["core_rst_n", "noc_rst_n"]
reason = "the raw resets pass through port buffers and repeaters to the blocks' reset pins only; behind each pin the block's own reset synchronizers take them, which the block's crossings check holds to the reset scheme"

[[crossing]]
scheme = "static"
from = ["scan_in"]
reason = "the scan inputs carry data only in shift mode; in functional mode scan_en holds every scan mux in the blocks on its functional input, so scan_in reaches no register, and the func constraints keep only its hold check"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the blocks' scan chains are added in their layouts; the row joins them to its scan ports"

[[mutants.keep]]
module = "clock_gate"
reason = "the wrapper of the kit's clock-gate cell, whose only mutable points are the cell's pins. Its test enable acts only in scan shift, which no functional run drives."
