// The chip NoC into the center on one channel, toward the west link, at
// the core clock's period and at the NoC clock's. The row testbench splits
// the NoC input over both channels, where a slower loop would not show.

`timescale 1ps/1ps

module center_ingress_tb;

  import noc_pkg::*;

  localparam int WARMUP = 300;
  localparam int WINDOW = 3000;

  // a reduction flit needs a group entry at the center, so the forward
  // channel stands for both: their credit loops are the same logic
  localparam int CHANNEL = 0;

  int core_period = 680;
  int noc_period = 1000;

  logic         core_clk = 1'b0;
  logic         noc_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         noc_rst_n = 1'b0;

  logic         west_rx_valid = 1'b0;
  logic         west_rx_vc = 1'b0;
  logic         west_rx_up = 1'b0;
  logic [15:0]  west_rx_head = '0;
  logic [127:0] west_rx_data = '0;
  logic [1:0]   west_rx_credit;
  logic         west_tx_valid;
  logic         west_tx_vc;
  logic         west_tx_up;
  logic [15:0]  west_tx_head;
  logic [127:0] west_tx_data;
  logic [1:0]   west_tx_credit = '0;

  logic         east_rx_valid = 1'b0;
  logic         east_rx_vc = 1'b0;
  logic         east_rx_up = 1'b0;
  logic [15:0]  east_rx_head = '0;
  logic [127:0] east_rx_data = '0;
  logic [1:0]   east_rx_credit;
  logic         east_tx_valid;
  logic         east_tx_vc;
  logic         east_tx_up;
  logic [15:0]  east_tx_head;
  logic [127:0] east_tx_data;

  logic         noc_rx_tvalid = 1'b0;
  logic         noc_rx_tready;
  logic [255:0] noc_rx_tdata = '0;
  logic [35:0]  noc_rx_tuser = '0;
  logic         noc_tx_tvalid;
  logic [255:0] noc_tx_tdata;
  logic [35:0]  noc_tx_tuser;
  logic [4:0]   scan_out;

  switch_center u_center (
    .core_clk(core_clk),
    .noc_clk(noc_clk),
    .core_rst_n(core_rst_n),
    .noc_rst_n(noc_rst_n),
    .scan_en(1'b0),
    .scan_in(5'd0),
    .scan_out(scan_out),
    .west_rx_valid(west_rx_valid),
    .west_rx_vc(west_rx_vc),
    .west_rx_up(west_rx_up),
    .west_rx_head(west_rx_head),
    .west_rx_data(west_rx_data),
    .west_rx_credit(west_rx_credit),
    .west_tx_valid(west_tx_valid),
    .west_tx_vc(west_tx_vc),
    .west_tx_up(west_tx_up),
    .west_tx_head(west_tx_head),
    .west_tx_data(west_tx_data),
    .west_tx_credit(west_tx_credit),
    .east_rx_valid(east_rx_valid),
    .east_rx_vc(east_rx_vc),
    .east_rx_up(east_rx_up),
    .east_rx_head(east_rx_head),
    .east_rx_data(east_rx_data),
    .east_rx_credit(east_rx_credit),
    .east_tx_valid(east_tx_valid),
    .east_tx_vc(east_tx_vc),
    .east_tx_up(east_tx_up),
    .east_tx_head(east_tx_head),
    .east_tx_data(east_tx_data),
    .east_tx_credit(2'b00),
    .noc_rx_tvalid(noc_rx_tvalid),
    .noc_rx_tready(noc_rx_tready),
    .noc_rx_tdata(noc_rx_tdata),
    .noc_rx_tuser(noc_rx_tuser),
    .noc_tx_tvalid(noc_tx_tvalid),
    .noc_tx_tready(1'b1),
    .noc_tx_tdata(noc_tx_tdata),
    .noc_tx_tuser(noc_tx_tuser)
  );

  initial begin
    void'($value$plusargs("core_period_ps=%d", core_period));
    forever #(core_period / 2) core_clk = ~core_clk;
  end

  initial begin
    #(noc_period / 3);
    forever #(noc_period / 2) noc_clk = ~noc_clk;
  end

  // column 0 in column-mask mode, so every flit leaves on the west link
  function automatic logic [17:0] slot_control(logic [15:0] tag);
    return {1'b1, 1'(CHANNEL), 2'b00, 3'(tag), 3'b000, 8'b0000_0001};
  endfunction

  // chip NoC: a beat of two flits in every noc_clk cycle that it is taken
  int beats = 0;

  always @(posedge noc_clk) begin
    if (noc_rst_n) begin
      if (!noc_rx_tvalid || noc_rx_tready) begin
        noc_rx_tvalid <= 1'b1;
        noc_rx_tdata <= {4{32'(beats), 32'hC0FFEE00}};
        noc_rx_tuser <= {slot_control(16'(2 * beats + 1)), slot_control(16'(2 * beats))};
        if (noc_rx_tvalid)
          beats++;
      end
    end
  end

  // west neighbor: drains at once and grants while fewer than D credits are out
  int granted = 0;

  always @(posedge core_clk) begin
    west_tx_credit <= '0;
    if (!core_rst_n || !west_tx_up) begin
      granted = 0;
    end else begin
      if (west_tx_valid)
        granted--;
      if (granted < DEPTH) begin
        west_tx_credit[CHANNEL] <= 1'b1;
        granted++;
      end
    end
  end

  // rate on the west link
  int cycle = 0;
  int delivered = 0;
  int wrong = 0;

  always @(posedge core_clk) begin
    cycle++;
    if (cycle > WARMUP && cycle <= WARMUP + WINDOW && west_tx_valid) begin
      delivered++;
      if (west_tx_vc != 1'(CHANNEL))
        wrong++;
    end
    if (cycle == WARMUP + WINDOW) begin
      $display("channel %0d, core_clk %0d ps: %0d flits on the west link in %0d cycles, %0d on the other channel",
               CHANNEL, core_period, delivered, WINDOW, wrong);
      if (delivered * 100 >= 99 * WINDOW && wrong == 0)
        $display("INGRESS CHECK PASS");
      else
        $display("INGRESS CHECK FAIL");
      $finish;
    end
  end

  initial begin
    west_rx_up = 1'b1;
    east_rx_up = 1'b1;
    #(40 * noc_period);
    core_rst_n = 1'b1;
    noc_rst_n = 1'b1;
  end

endmodule
