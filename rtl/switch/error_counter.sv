module error_counter (
  input  logic        clock,
  input  logic        reset,
  input  logic [2:0]  increment,
  input  logic        clear,
  output logic [15:0] count
);

  logic [15:0] total;
  logic [2:0]  pending;
  logic [16:0] sum;

  // events are held one cycle in pending and added on the way out, so that the
  // late event logic does not feed the 16-bit add, and a read in the next cycle
  // still sees them.
  assign sum = {1'b0, total} + 17'(pending);
  assign count = sum[16] ? 16'hFFFF : sum[15:0];

  always_ff @(posedge clock) begin
    if (reset || clear) begin
      total <= '0;
      pending <= '0;
    end else begin
      total <= count;
      pending <= increment;
    end
  end

endmodule
