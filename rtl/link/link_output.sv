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
  always_ff @(posedge clock) begin
    if (reset) begin
      tx_valid <= 1'b0;
      tx_vc <= 1'b0;
      tx_up <= 1'b0;
      credit_return <= '0;
    end else begin
      tx_valid <= load_valid;
      tx_up <= 1'b1;
      if (load_valid) begin
        tx_vc <= load_vc;
      end
      credit_return <= tx_credit;
    end
  end

  always_ff @(posedge clock) begin
    if (load_valid) begin
      tx_head <= load_head;
      tx_data <= load_data;
    end
  end

endmodule
