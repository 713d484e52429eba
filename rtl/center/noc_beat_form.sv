module noc_beat_form
  import noc_pkg::*;
(
  input  logic                  noc_clk,
  input  logic                  reset,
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
      noc_tx_tdata <= '0;
      noc_tx_tuser <= '0;
    end else if (load) begin
      noc_tx_tvalid <= 1'b1;
      noc_tx_tdata[127:0] <= first_flit[DATA_WIDTH-1:0];
      noc_tx_tuser[17:0] <= {1'b1, first_flit[FLIT_WIDTH-1:DATA_WIDTH]};
      noc_tx_tuser[35] <= pair;
      if (pair) begin
        noc_tx_tdata[255:128] <= second_flit[DATA_WIDTH-1:0];
        noc_tx_tuser[34:18] <= second_flit[FLIT_WIDTH-1:DATA_WIDTH];
      end
    end else if (noc_tx_tready) begin
      noc_tx_tvalid <= 1'b0;
    end
  end

endmodule
