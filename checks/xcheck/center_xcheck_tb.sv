`timescale 1ns/1ps
`include "xcheck_macros.svh"

module center_xcheck_tb;

  logic         scan_en;
  logic [4:0]   scan_in;
  logic [4:0]   scan_out;
  logic         noc_rx_tvalid;
  logic         noc_rx_tready;
  logic [255:0] noc_rx_tdata;
  logic [35:0]  noc_rx_tuser;
  logic         noc_tx_tvalid;
  logic         noc_tx_tready;
  logic [255:0] noc_tx_tdata;
  logic [35:0]  noc_tx_tuser;

  `XCHECK_LINK_SIGNALS(west)
  `XCHECK_LINK_SIGNALS(east)

  `include "xcheck.svh"

  switch_center dut (.*);

  function automatic void drive_idle();
    scan_en = 1'b0;
    scan_in = '0;
    noc_rx_tvalid = 1'b0;
    noc_rx_tdata = '0;
    noc_rx_tuser = '0;
    noc_tx_tready = 1'b1;
    `XCHECK_LINK_IDLE(west)
    `XCHECK_LINK_IDLE(east)
  endfunction

  function automatic void sample_outputs();
    `XCHECK_LINK_SAMPLE(west, "west")
    `XCHECK_LINK_SAMPLE(east, "east")
    note("noc_rx_tready", {1'b0, noc_rx_tready});
    note("noc_tx_tvalid", {1'b0, noc_tx_tvalid});
  endfunction

endmodule
