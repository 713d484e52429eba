module link_output (
  input  logic         clock,
  input  logic         reset,

  input  logic         load_valid,
  input  logic         load_vc,
  input  logic [15:0]  load_head,
  input  logic [127:0] load_data,

  output logic         tx_valid,
  output logic         tx_vc,
  output logic         tx_up,
  output logic [15:0]  tx_head,
  output logic [127:0] tx_data,
  input  logic [1:0]   tx_credit,

  output logic [1:0]   credit_return
);

  // output register
  // Each register holds the complement of its pin. The kit's scan flops have
  // only an inverted output, which then drives the pin with no inverter
  // between them, and the port registers need that time to stay near the
  // mean clock arrival of the block.
  logic         tx_valid_n;
  logic         tx_vc_n;
  logic         tx_up_n;
  logic [15:0]  tx_head_n;
  logic [127:0] tx_data_n;

  always_ff @(posedge clock) begin
    if (reset) begin
      tx_valid_n <= 1'b1;
      tx_vc_n <= 1'b1;
      tx_up_n <= 1'b1;
      credit_return <= '0;
    end else begin
      tx_valid_n <= ~load_valid;
      tx_up_n <= 1'b0;
      if (load_valid) begin
        tx_vc_n <= ~load_vc;
      end
      credit_return <= tx_credit;
    end
  end

  always_ff @(posedge clock) begin
    if (load_valid) begin
      tx_head_n <= ~load_head;
      tx_data_n <= ~load_data;
    end
  end

  assign tx_valid = ~tx_valid_n;
  assign tx_vc = ~tx_vc_n;
  assign tx_up = ~tx_up_n;
  assign tx_head = ~tx_head_n;
  assign tx_data = ~tx_data_n;

endmodule
