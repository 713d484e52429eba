include = "signoff/tile.limits.toml"
design = "designs/tile.json"

[files]
synth = "build/synth/tile/netlist.v"
def = "build/layout/tile/final.def"
gds = "build/layout/tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_shift.sdc"]

[[timing.port]]
name = ["north_*"]
input_ns = [0.005, 0.315]
output_ns = [0.0, 0.315]
against = "pin"

[[timing.port]]
name = ["south_*"]
input_ns = [0.005, 0.355]
output_ns = [0.0, 0.355]
against = "pin"

[[timing.port]]
name = ["west_*", "east_*"]
input_ns = [0.080, 0.345]
output_ns = [-0.112, 0.345]
against = "pin"

[[timing.port]]
name = ["col_id"]
input_ns = [0.0, 0.0]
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

[[timing.offset]]
name = [
  "u_switch_core.g_input*.u_link_input.far_up*",
  "u_switch_core.g_input*.u_link_input.in_valid*",
  "u_switch_core.g_input*.u_link_input.flit_data*",
  "u_switch_core.g_input*.u_link_input.flit_head*",
  "u_switch_core.g_input*.u_link_input.flit_vc*",
  "u_switch_core.g_input*.u_link_input.rx_credit*",
  "u_switch_core.g_output*.u_link_output.credit_return*",
  "u_switch_core.g_output*.u_link_output.tx_data_n*",
  "u_switch_core.g_output*.u_link_output.tx_head_n*",
  "u_switch_core.g_output*.u_link_output.tx_up_n*",
  "u_switch_core.g_output*.u_link_output.tx_valid_n*",
  "u_switch_core.g_output*.u_link_output.tx_vc_n*",
]
reason = "the registers of the link, engine and memory-tile ports are clocked from a branch of their own beside the clock pin, ahead of the main tree, because every port budget of the block counts from its clock pin (pin timing), as the row's constraints reference each port group to that pin"

[[mutants.keep]]
module = "clock_gate"
reason = "the wrapper of the kit's clock-gate cell, whose only mutable points are the cell's pins. Its test enable acts only in scan shift, which no functional run drives."

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "the raw core reset is asserted asynchronously and reaches only the block's reset synchronizer, whose output is the synchronous reset of every register"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after the first placement; the RTL ties the scan outputs"
