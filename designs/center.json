{
  "top": "switch_center",
  "files": [
    "rtl/common/noc_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_synchronizer.sv",
    "rtl/common/synchronizer.sv",
    "rtl/link/link_input.sv",
    "rtl/link/link_output.sv",
    "rtl/switch/config_registers.sv",
    "rtl/switch/error_counter.sv",
    "rtl/switch/flit_buffer.sv",
    "rtl/switch/group_table.sv",
    "rtl/switch/join_control.sv",
    "rtl/switch/route_compute.sv",
    "rtl/switch/switch_allocator.sv",
    "rtl/switch/switch_core.sv",
    "rtl/reduce/fp32_adder.sv",
    "rtl/reduce/reduction_assembler.sv",
    "rtl/reduce/reduction_lane.sv",
    "rtl/reduce/reduction_unit.sv",
    "rtl/reduce/reduction_word_queue.sv",
    "rtl/center/center_route.sv",
    "rtl/center/noc_async_fifo.sv",
    "rtl/center/noc_beat_accept.sv",
    "rtl/center/noc_beat_form.sv",
    "rtl/center/noc_beat_split.sv",
    "rtl/center/noc_bridge.sv",
    "rtl/center/noc_flit_accept.sv",
    "rtl/center/noc_gray_pointer.sv",
    "rtl/center/noc_reset_handshake.sv",
    "rtl/center/switch_center.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "noc_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "noc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "row_tb",
    "files": [
      "rtl/tile/switch_tile.sv",
      "rtl/tile/tile_route.sv",
      "rtl/row/switch_row.sv",
      "model/row_model_pkg.sv",
      "tb/row_tb_pkg.sv",
      "tb/link_neighbor.sv",
      "tb/chip_noc.sv",
      "tb/axis_checker.sv",
      "tb/row_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=virus",
      "+test=latency",
      "+test=routing",
      "+test=routing +seed=2",
      "+test=reduction",
      "+test=reduction +seed=3",
      "+test=config",
      "+test=reset",
      "+test=reset +seed=4",
      "+test=reset_min",
      "+test=noc"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_center"
  },
  "spec": "doc/spec.rst",
  "model": "model/row_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/center_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}