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

[[timing.offset]]
name = [
  "u_switch_core.g_input*0*.u_link_input.far_up*",
  "u_switch_core.g_input*0*.u_link_input.in_valid*",
  "u_switch_core.g_input*0*.u_link_input.flit_data*",
  "u_switch_core.g_input*0*.u_link_input.flit_head*",
  "u_switch_core.g_input*0*.u_link_input.flit_vc*",
  "u_switch_core.g_input*0*.u_link_input.rx_credit*",
  "u_switch_core.g_input*1*.u_link_input.far_up*",
  "u_switch_core.g_input*1*.u_link_input.in_valid*",
  "u_switch_core.g_input*1*.u_link_input.flit_data*",
  "u_switch_core.g_input*1*.u_link_input.flit_head*",
  "u_switch_core.g_input*1*.u_link_input.flit_vc*",
  "u_switch_core.g_input*1*.u_link_input.rx_credit*",
  "u_switch_core.g_output*0*.u_link_output.credit_return*",
  "u_switch_core.g_output*0*.u_link_output.tx_data_n*",
  "u_switch_core.g_output*0*.u_link_output.tx_head_n*",
  "u_switch_core.g_output*0*.u_link_output.tx_up_n*",
  "u_switch_core.g_output*0*.u_link_output.tx_valid_n*",
  "u_switch_core.g_output*0*.u_link_output.tx_vc_n*",
  "u_switch_core.g_output*1*.u_link_output.credit_return*",
  "u_switch_core.g_output*1*.u_link_output.tx_data_n*",
  "u_switch_core.g_output*1*.u_link_output.tx_head_n*",
  "u_switch_core.g_output*1*.u_link_output.tx_up_n*",
  "u_switch_core.g_output*1*.u_link_output.tx_valid_n*",
  "u_switch_core.g_output*1*.u_link_output.tx_vc_n*",
]
reason = "the registers of the west and east link ports are clocked from a branch of their own beside the clock pin, ahead of the main tree, because every port budget of the block counts from its clock pin (pin timing), as the row's constraints reference each port group to that pin"

[[mutants.keep]]
module = "clock_gate"
reason = "the wrapper of the kit's clock-gate cell, whose only mutable points are the cell's pins. Its test enable acts only in scan shift, which no functional run drives."

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "noc_rst_n"]
reason = "each raw reset is asserted asynchronously and reaches only reset synchronizers: the block's own, and the bridge's copies in each clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_noc_bridge.u_reset_handshake.core_clear", "u_noc_bridge.u_reset_handshake.core_down", "u_noc_bridge.u_reset_handshake.flush_request"]
reason = "level flags of the bridge's reset handshake, each held until the other side's answer returns through its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_noc_bridge.u_ingress_fifo.u_write_pointer.gray", "u_noc_bridge.u_ingress_fifo.u_read_pointer.gray", "u_noc_bridge.u_egress_even.u_write_pointer.gray", "u_noc_bridge.u_egress_even.u_read_pointer.gray", "u_noc_bridge.u_egress_odd.u_write_pointer.gray", "u_noc_bridge.u_egress_odd.u_read_pointer.gray"]
gated_by = ["u_noc_bridge.u_reset_handshake.core_clear", "u_noc_bridge.u_reset_handshake.noc_clear", "u_noc_bridge.u_reset_handshake.state", "u_noc_bridge.u_reset_handshake.noc_reset"]
reason = "Gray-coded FIFO pointers, one bit changing per write or read, each into a two-stage synchronizer in the reading clock's domain; the bridge's clear of that domain resets the synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_noc_bridge.u_ingress_fifo.g_entry[*].entry_data", "u_noc_bridge.u_egress_even.g_entry[*].entry_data", "u_noc_bridge.u_egress_odd.g_entry[*].entry_data"]
reason = "FIFO words, read only after the synchronized write pointer shows them written and held until the synchronized read pointer frees them"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after the first placement; the RTL ties the scan outputs"
