`timescale 1ns/1ps
`include "xcheck_macros.svh"

module row_xcheck_tb;

  logic         scan_en;
  logic [36:0]  scan_in;
  logic [36:0]  scan_out;
  logic         noc_rx_tvalid;
  logic         noc_rx_tready;
  logic [255:0] noc_rx_tdata;
  logic [35:0]  noc_rx_tuser;
  logic         noc_tx_tvalid;
  logic         noc_tx_tready;
  logic [255:0] noc_tx_tdata;
  logic [35:0]  noc_tx_tuser;

  `XCHECK_LINK_SIGNALS(north0)
  `XCHECK_LINK_SIGNALS(north1)
  `XCHECK_LINK_SIGNALS(north2)
  `XCHECK_LINK_SIGNALS(north3)
  `XCHECK_LINK_SIGNALS(north4)
  `XCHECK_LINK_SIGNALS(north5)
  `XCHECK_LINK_SIGNALS(north6)
  `XCHECK_LINK_SIGNALS(north7)
  `XCHECK_LINK_SIGNALS(south0)
  `XCHECK_LINK_SIGNALS(south1)
  `XCHECK_LINK_SIGNALS(south2)
  `XCHECK_LINK_SIGNALS(south3)
  `XCHECK_LINK_SIGNALS(south4)
  `XCHECK_LINK_SIGNALS(south5)
  `XCHECK_LINK_SIGNALS(south6)
  `XCHECK_LINK_SIGNALS(south7)

  `include "xcheck.svh"

  switch_row dut (.*);

  function automatic void drive_idle();
    scan_en = 1'b0;
    scan_in = '0;
    noc_rx_tvalid = 1'b0;
    noc_rx_tdata = '0;
    noc_rx_tuser = '0;
    noc_tx_tready = 1'b1;
    `XCHECK_LINK_IDLE(north0)
    `XCHECK_LINK_IDLE(north1)
    `XCHECK_LINK_IDLE(north2)
    `XCHECK_LINK_IDLE(north3)
    `XCHECK_LINK_IDLE(north4)
    `XCHECK_LINK_IDLE(north5)
    `XCHECK_LINK_IDLE(north6)
    `XCHECK_LINK_IDLE(north7)
    `XCHECK_LINK_IDLE(south0)
    `XCHECK_LINK_IDLE(south1)
    `XCHECK_LINK_IDLE(south2)
    `XCHECK_LINK_IDLE(south3)
    `XCHECK_LINK_IDLE(south4)
    `XCHECK_LINK_IDLE(south5)
    `XCHECK_LINK_IDLE(south6)
    `XCHECK_LINK_IDLE(south7)
  endfunction

  function automatic void sample_outputs();
    `XCHECK_LINK_SAMPLE(north0, "north0")
    `XCHECK_LINK_SAMPLE(north1, "north1")
    `XCHECK_LINK_SAMPLE(north2, "north2")
    `XCHECK_LINK_SAMPLE(north3, "north3")
    `XCHECK_LINK_SAMPLE(north4, "north4")
    `XCHECK_LINK_SAMPLE(north5, "north5")
    `XCHECK_LINK_SAMPLE(north6, "north6")
    `XCHECK_LINK_SAMPLE(north7, "north7")
    `XCHECK_LINK_SAMPLE(south0, "south0")
    `XCHECK_LINK_SAMPLE(south1, "south1")
    `XCHECK_LINK_SAMPLE(south2, "south2")
    `XCHECK_LINK_SAMPLE(south3, "south3")
    `XCHECK_LINK_SAMPLE(south4, "south4")
    `XCHECK_LINK_SAMPLE(south5, "south5")
    `XCHECK_LINK_SAMPLE(south6, "south6")
    `XCHECK_LINK_SAMPLE(south7, "south7")
    note("noc_rx_tready", {1'b0, noc_rx_tready});
    note("noc_tx_tvalid", {1'b0, noc_tx_tvalid});
  endfunction

endmodule
