`timescale 1ns/1ps
`include "xcheck_macros.svh"

module tile_xcheck_tb;

  logic [2:0] col_id;
  logic       scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  `XCHECK_LINK_SIGNALS(west)
  `XCHECK_LINK_SIGNALS(east)
  `XCHECK_LINK_SIGNALS(north)
  `XCHECK_LINK_SIGNALS(south)

  `include "xcheck.svh"

  switch_tile dut (.*);

  function automatic void drive_idle();
    col_id = 3'd2;
    scan_en = 1'b0;
    scan_in = '0;
    `XCHECK_LINK_IDLE(west)
    `XCHECK_LINK_IDLE(east)
    `XCHECK_LINK_IDLE(north)
    `XCHECK_LINK_IDLE(south)
  endfunction

  function automatic void sample_outputs();
    `XCHECK_LINK_SAMPLE(west, "west")
    `XCHECK_LINK_SAMPLE(east, "east")
    `XCHECK_LINK_SAMPLE(north, "north")
    `XCHECK_LINK_SAMPLE(south, "south")
  endfunction

endmodule
