module noc_beat_form
  import noc_pkg::*;
(
  input  logic                  noc_clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  clear,
  input  logic                  open,

  input  logic [FLIT_WIDTH-1:0] flit_even,
  input  logic                  empty_even,
  output logic                  read_even,
  input  logic [FLIT_WIDTH-1:0] flit_odd,
  input  logic                  empty_odd,
  output logic                  read_odd,

  output logic                  noc_tx_tvalid,
  input  logic                  noc_tx_tready,
  output logic [255:0]          noc_tx_tdata,
  output logic [35:0]           noc_tx_tuser
);

  logic                  next_bank;
  logic                  first_ready;
  logic                  second_ready;
  logic [FLIT_WIDTH-1:0] first_flit;
  logic [FLIT_WIDTH-1:0] second_flit;
  logic                  load;
  logic                  pair;

  // the next flit in order is in next_bank, the one after it in the other bank
  assign first_ready = next_bank ? !empty_odd : !empty_even;
  assign second_ready = next_bank ? !empty_even : !empty_odd;
  assign first_flit = next_bank ? flit_odd : flit_even;
  assign second_flit = next_bank ? flit_even : flit_odd;

  assign load = open && first_ready && (!noc_tx_tvalid || noc_tx_tready);
  assign pair = second_ready;
  assign read_even = load && (!next_bank || pair);
  assign read_odd = load && (next_bank || pair);

  always_ff @(posedge noc_clk) begin
    if (clear) begin
      next_bank <= 1'b0;
    end else if (load && !pair) begin
      next_bank <= !next_bank;
    end
  end

  // a presented beat is kept through a flush and is only dropped by the NoC reset
  always_ff @(posedge noc_clk) begin
    if (reset) begin
      noc_tx_tvalid <= 1'b0;
    end else if (load) begin
      noc_tx_tvalid <= 1'b1;
    end else if (noc_tx_tready) begin
      noc_tx_tvalid <= 1'b0;
    end
  end

  // beat registers
  // load follows noc_tx_tready at the pin, so it opens the two slot gates
  // rather than a hold mux on each of the 292 bits
  logic first_clock;
  logic second_clock;

  clock_gate u_first_gate (
    .clock(noc_clk),
    .enable(reset | load),
    .test_enable(scan_en),
    .gated_clock(first_clock)
  );

  clock_gate u_second_gate (
    .clock(noc_clk),
    .enable(reset | (load & pair)),
    .test_enable(scan_en),
    .gated_clock(second_clock)
  );

  logic [DATA_WIDTH-1:0]   first_data;
  logic [17:0]             first_user;
  logic                    second_valid;
  logic [DATA_WIDTH-1:0]   second_data;
  logic [HEAD_WIDTH:0]     second_user;

  always_ff @(posedge first_clock) begin
    if (reset) begin
      first_data <= '0;
      first_user <= '0;
      second_valid <= 1'b0;
    end else begin
      first_data <= first_flit[DATA_WIDTH-1:0];
      first_user <= {1'b1, first_flit[FLIT_WIDTH-1:DATA_WIDTH]};
      second_valid <= pair;
    end
  end

  always_ff @(posedge second_clock) begin
    if (reset) begin
      second_data <= '0;
      second_user <= '0;
    end else begin
      second_data <= second_flit[DATA_WIDTH-1:0];
      second_user <= second_flit[FLIT_WIDTH-1:DATA_WIDTH];
    end
  end

  assign noc_tx_tdata = {second_data, first_data};
  assign noc_tx_tuser = {second_valid, second_user, first_user};

endmodule
