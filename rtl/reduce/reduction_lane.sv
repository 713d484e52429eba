module reduction_lane (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic [31:0] operand_c,
  output logic        out_valid,
  output logic [31:0] sum
);

  // first adder
  logic        partial_valid;
  logic [31:0] partial_sum;

  fp32_adder u_adder_ab (
    .clock(clock),
    .reset(reset),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .operand_a(operand_a),
    .operand_b(operand_b),
    .out_valid(partial_valid),
    .sum(partial_sum)
  );

  // c waits for a + b
  logic [1:0]  delay_valid;
  logic [31:0] delay_c_1;
  logic [31:0] delay_c_2;
  logic [31:0] delay_c_3;
  logic        delay_clock_1;
  logic        delay_clock_2;
  logic        delay_clock_3;

  always_ff @(posedge clock) begin
    if (reset) begin
      delay_valid <= 2'b00;
    end else begin
      delay_valid <= {delay_valid[0], in_valid};
    end
  end

  clock_gate u_gate_1 (
    .clock(clock),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clock(delay_clock_1)
  );

  clock_gate u_gate_2 (
    .clock(clock),
    .enable(delay_valid[0]),
    .test_enable(scan_en),
    .gated_clock(delay_clock_2)
  );

  clock_gate u_gate_3 (
    .clock(clock),
    .enable(delay_valid[1]),
    .test_enable(scan_en),
    .gated_clock(delay_clock_3)
  );

  always_ff @(posedge delay_clock_1) begin
    delay_c_1 <= operand_c;
  end

  always_ff @(posedge delay_clock_2) begin
    delay_c_2 <= delay_c_1;
  end

  always_ff @(posedge delay_clock_3) begin
    delay_c_3 <= delay_c_2;
  end

  // second adder
  fp32_adder u_adder_c (
    .clock(clock),
    .reset(reset),
    .scan_en(scan_en),
    .in_valid(partial_valid),
    .operand_a(partial_sum),
    .operand_b(delay_c_3),
    .out_valid(out_valid),
    .sum(sum)
  );

endmodule
