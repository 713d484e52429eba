`timescale 1ns/1ps

`define ROW_LINK(PORT, INDEX) \
  logic         PORT``_rx_valid; \
  logic         PORT``_rx_vc; \
  logic         PORT``_rx_up; \
  logic [15:0]  PORT``_rx_head; \
  logic [127:0] PORT``_rx_data; \
  logic [1:0]   PORT``_rx_credit; \
  logic         PORT``_tx_valid; \
  logic         PORT``_tx_vc; \
  logic         PORT``_tx_up; \
  logic [15:0]  PORT``_tx_head; \
  logic [127:0] PORT``_tx_data; \
  logic [1:0]   PORT``_tx_credit; \
  link_neighbor #(.ENDPOINT(INDEX)) u_``PORT ( \
    .clock(core_clk), \
    .rx_valid(PORT``_rx_valid), \
    .rx_vc(PORT``_rx_vc), \
    .rx_up(PORT``_rx_up), \
    .rx_head(PORT``_rx_head), \
    .rx_data(PORT``_rx_data), \
    .rx_credit(PORT``_rx_credit), \
    .tx_valid(PORT``_tx_valid), \
    .tx_vc(PORT``_tx_vc), \
    .tx_up(PORT``_tx_up), \
    .tx_head(PORT``_tx_head), \
    .tx_data(PORT``_tx_data), \
    .tx_credit(PORT``_tx_credit) \
  ); \
  assign row_up[INDEX] = PORT``_tx_up;

module row_tb;

  import row_model_pkg::*;
  import row_tb_pkg::*;

  logic core_clk;
  logic noc_clk;
  logic core_rst_n;
  logic noc_rst_n;
  logic scan_en;
  logic [36:0] scan_in;
  logic [36:0] scan_out;
  logic [15:0] row_up;

  logic         noc_rx_tvalid;
  logic         noc_rx_tready;
  logic [255:0] noc_rx_tdata;
  logic [35:0]  noc_rx_tuser;
  logic         noc_tx_tvalid;
  logic         noc_tx_tready;
  logic [255:0] noc_tx_tdata;
  logic [35:0]  noc_tx_tuser;

  `ROW_LINK(north0, 0)
  `ROW_LINK(north1, 1)
  `ROW_LINK(north2, 2)
  `ROW_LINK(north3, 3)
  `ROW_LINK(north4, 4)
  `ROW_LINK(north5, 5)
  `ROW_LINK(north6, 6)
  `ROW_LINK(north7, 7)
  `ROW_LINK(south0, 8)
  `ROW_LINK(south1, 9)
  `ROW_LINK(south2, 10)
  `ROW_LINK(south3, 11)
  `ROW_LINK(south4, 12)
  `ROW_LINK(south5, 13)
  `ROW_LINK(south6, 14)
  `ROW_LINK(south7, 15)

  switch_row dut (.*);

  chip_noc u_chip_noc (
    .clock(noc_clk),
    .reset_n(noc_rst_n),
    .core_reset_n(core_rst_n),
    .rx_tvalid(noc_rx_tvalid),
    .rx_tready(noc_rx_tready),
    .rx_tdata(noc_rx_tdata),
    .rx_tuser(noc_rx_tuser),
    .tx_tvalid(noc_tx_tvalid),
    .tx_tready(noc_tx_tready),
    .tx_tdata(noc_tx_tdata),
    .tx_tuser(noc_tx_tuser)
  );

  axis_checker #(.NAME("noc_rx")) u_noc_rx_checker (
    .clock(noc_clk),
    .reset_n(noc_rst_n),
    .tvalid(noc_rx_tvalid),
    .tready(noc_rx_tready),
    .tdata(noc_rx_tdata),
    .tuser(noc_rx_tuser)
  );

  axis_checker #(.NAME("noc_tx")) u_noc_tx_checker (
    .clock(noc_clk),
    .reset_n(noc_rst_n),
    .tvalid(noc_tx_tvalid),
    .tready(noc_tx_tready),
    .tdata(noc_tx_tdata),
    .tuser(noc_tx_tuser)
  );

  // clocks
  real core_period;
  real noc_phase;
  longint unsigned seed;
  longint watchdog_cycles;
  string test;

  initial begin
    core_period = 0.680;
    void'($value$plusargs("period_ns=%f", core_period));
    core_clk = 1'b0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // the seed moves the phase of noc_clk against core_clk
  initial begin
    longint unsigned phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    noc_phase = real'((phase_seed * 37) % 100) / 100.0;
    noc_clk = 1'b0;
    #(noc_phase + 0.001);
    forever #0.5 noc_clk = ~noc_clk;
  end

  // cycle count and watchdog
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      $error("watchdog: run %s still going at cycle %0d", test, cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  `include "row_tests.svh"

  initial begin
    core_rst_n = 1'b0;
    noc_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    test = "sustained";
    void'($value$plusargs("test=%s", test));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    cycle = 0;
    watchdog_cycles = 20000;
    bench_init(seed);
    trace = $test$plusargs("trace");
    model.verbose = trace;
    $display("run %s, seed %0d", test, seed);

    case (test)
      "sustained": test_sustained();
      "virus": test_virus();
      "latency": test_latency();
      "routing": test_routing();
      "reduction": test_reduction();
      "config": test_config();
      "reset": test_reset();
      "reset_min": test_reset_min();
      "noc": test_noc();
      "counters": test_counters();
      "egress": test_egress();
      "arbitration": test_arbitration();
      "arbitration_links": test_arbitration_links();
      "arbitration_reset": test_arbitration_reset();
      default: bench_error($sformatf("no run named %s", test));
    endcase

    finish_run();
  end

endmodule
