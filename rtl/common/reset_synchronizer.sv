module reset_synchronizer (
  input  logic clock,
  input  logic reset_n_async,
  output logic reset
);

  logic stage_first_n;
  logic stage_second_n;

  // asserts at once, releases after two edges; not on a scan chain
  always_ff @(posedge clock or negedge reset_n_async) begin
    if (!reset_n_async) begin
      stage_first_n <= 1'b0;
      stage_second_n <= 1'b0;
    end else begin
      stage_first_n <= 1'b1;
      stage_second_n <= stage_first_n;
    end
  end

  assign reset = ~stage_second_n;

endmodule
