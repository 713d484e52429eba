module fp32_adder (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic        out_valid,
  output logic [31:0] sum
);

  // unpack
  logic       sign_a;
  logic       sign_b;
  logic [7:0] exponent_a;
  logic [7:0] exponent_b;
  logic       zero_a;
  logic       zero_b;
  logic       nan_a;
  logic       nan_b;
  logic       infinity_a;
  logic       infinity_b;

  assign sign_a = operand_a[31];
  assign sign_b = operand_b[31];
  assign exponent_a = operand_a[30:23];
  assign exponent_b = operand_b[30:23];
  assign zero_a = exponent_a == 8'd0;
  assign zero_b = exponent_b == 8'd0;
  assign nan_a = (&exponent_a) & (|operand_a[22:0]);
  assign nan_b = (&exponent_b) & (|operand_b[22:0]);
  assign infinity_a = (&exponent_a) & ~(|operand_a[22:0]);
  assign infinity_b = (&exponent_b) & ~(|operand_b[22:0]);

  // subnormal inputs become zeros of their sign
  logic [23:0] significand_a;
  logic [23:0] significand_b;

  assign significand_a = {~zero_a, operand_a[22:0] & {23{~zero_a}}};
  assign significand_b = {~zero_b, operand_b[22:0] & {23{~zero_b}}};

  // compare
  logic a_larger;

  // the raw fields order a subnormal below every normal, and two subnormals both flush to zero
  assign a_larger = operand_a[30:0] >= operand_b[30:0];

  // align both ways, select after the compare
  logic [7:0]  difference_ab;
  logic [7:0]  difference_ba;
  logic [25:0] shift_a;
  logic [25:0] shift_b;
  logic [25:0] aligned_a;
  logic [25:0] aligned_b;
  logic [25:0] lost_mask_a;
  logic [25:0] lost_mask_b;
  logic        sticky_a;
  logic        sticky_b;

  assign difference_ab = exponent_a - exponent_b;
  assign difference_ba = exponent_b - exponent_a;
  assign shift_a = {significand_a, 2'b00};
  assign shift_b = {significand_b, 2'b00};
  assign aligned_a = shift_a >> difference_ba;
  assign aligned_b = shift_b >> difference_ab;

  always_comb begin
    for (int index = 0; index < 26; index++) begin
      lost_mask_a[index] = difference_ba > 8'(index);
      lost_mask_b[index] = difference_ab > 8'(index);
    end
  end

  assign sticky_a = |(shift_a & lost_mask_a);
  assign sticky_b = |(shift_b & lost_mask_b);

  // stage 1 registers
  logic        valid_1;
  logic        subtract_1;
  logic        sign_1;
  logic [7:0]  exponent_1;
  logic [23:0] large_1;
  logic [26:0] small_1;
  logic        nan_1;
  logic        infinity_1;
  logic        infinity_sign_1;
  logic        zero_sign_1;
  logic        clock_1;

  clock_gate u_gate_1 (
    .clock(clock),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clock(clock_1)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  always_ff @(posedge clock_1) begin
    subtract_1 <= sign_a ^ sign_b;
    sign_1 <= a_larger ? sign_a : sign_b;
    exponent_1 <= a_larger ? exponent_a : exponent_b;
    large_1 <= a_larger ? significand_a : significand_b;
    small_1 <= a_larger ? {aligned_b, sticky_b} : {aligned_a, sticky_a};
    nan_1 <= nan_a | nan_b | (infinity_a & infinity_b & (sign_a ^ sign_b));
    infinity_1 <= infinity_a | infinity_b;
    infinity_sign_1 <= infinity_a ? sign_a : sign_b;
    zero_sign_1 <= sign_a & sign_b;
  end

  // add or subtract magnitudes
  logic [27:0] large_extended;
  logic [27:0] small_extended;
  logic [27:0] total;

  assign large_extended = {1'b0, large_1, 3'b000};
  assign small_extended = {1'b0, small_1};
  assign total = large_extended + (small_extended ^ {28{subtract_1}}) + 28'(subtract_1);

  // leading zero count
  logic [31:0] search;
  logic [15:0] empty_2;
  logic [15:0] count_2;
  logic [7:0]  empty_4;
  logic [1:0]  count_4 [8];
  logic [3:0]  empty_8;
  logic [2:0]  count_8 [4];
  logic [1:0]  empty_16;
  logic [3:0]  count_16 [2];
  logic [5:0]  leading_zeros;

  assign search = {total, 4'b0000};

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      empty_2[group] = ~(search[2*group+1] | search[2*group]);
      count_2[group] = ~search[2*group+1];
    end
    for (int group = 0; group < 8; group++) begin
      empty_4[group] = empty_2[2*group+1] & empty_2[2*group];
      count_4[group] = empty_2[2*group+1] ? {1'b1, count_2[2*group]} : {1'b0, count_2[2*group+1]};
    end
    for (int group = 0; group < 4; group++) begin
      empty_8[group] = empty_4[2*group+1] & empty_4[2*group];
      count_8[group] = empty_4[2*group+1] ? {1'b1, count_4[2*group]} : {1'b0, count_4[2*group+1]};
    end
    for (int group = 0; group < 2; group++) begin
      empty_16[group] = empty_8[2*group+1] & empty_8[2*group];
      count_16[group] = empty_8[2*group+1] ? {1'b1, count_8[2*group]} : {1'b0, count_8[2*group+1]};
    end
    if (empty_16[1] & empty_16[0]) begin
      leading_zeros = 6'd32;
    end else if (empty_16[1]) begin
      leading_zeros = {2'b01, count_16[0]};
    end else begin
      leading_zeros = {2'b00, count_16[1]};
    end
  end

  // stage 2 registers
  logic        valid_2;
  logic        sign_2;
  logic [7:0]  exponent_2;
  logic [26:0] total_2;
  logic [5:0]  leading_zeros_2;
  logic        nan_2;
  logic        infinity_2;
  logic        infinity_sign_2;
  logic        zero_sign_2;
  logic        clock_2;

  clock_gate u_gate_2 (
    .clock(clock),
    .enable(valid_1),
    .test_enable(scan_en),
    .gated_clock(clock_2)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clock_2) begin
    sign_2 <= sign_1;
    exponent_2 <= exponent_1;
    total_2 <= total[26:0];
    leading_zeros_2 <= leading_zeros;
    nan_2 <= nan_1;
    infinity_2 <= infinity_1;
    infinity_sign_2 <= infinity_sign_1;
    zero_sign_2 <= zero_sign_1;
  end

  // normalize
  logic [26:0] normalized;
  logic [22:0] fraction;
  logic        round_bit;
  logic        sticky_bit;

  // the leading one is dropped, since a zero sum is flagged by its count
  assign normalized = total_2 << leading_zeros_2[4:0];
  assign fraction = normalized[26:4];
  assign round_bit = normalized[3];
  assign sticky_bit = |normalized[2:0];

  // round to nearest even
  logic        round_up;
  logic [23:0] rounded;

  assign round_up = round_bit & (sticky_bit | fraction[0]);
  assign rounded = {1'b0, fraction} + 24'(round_up);

  // exponent and range
  logic [9:0] exponent_normalized;
  logic [9:0] exponent_carried;
  logic       carry;
  logic [7:0] exponent_rounded;
  logic       exact_zero;
  logic       tiny;
  logic       overflow;

  // two's complement, since a deep cancellation takes the exponent below zero
  assign exponent_normalized = {2'b00, exponent_2} + 10'd1 - {4'd0, leading_zeros_2};
  assign exponent_carried = {2'b00, exponent_2} + 10'd2 - {4'd0, leading_zeros_2};
  assign carry = rounded[23];
  assign exponent_rounded = carry ? exponent_carried[7:0] : exponent_normalized[7:0];
  assign exact_zero = leading_zeros_2[5];
  assign tiny = exponent_normalized[9] | (exponent_normalized == 10'd0);
  assign overflow = carry ? exponent_carried >= 10'd255 : exponent_normalized >= 10'd255;

  // pack
  logic [31:0] result;

  always_comb begin
    if (nan_2) begin
      result = 32'h7FC0_0000;
    end else if (infinity_2) begin
      result = {infinity_sign_2, 8'hFF, 23'd0};
    end else if (exact_zero) begin
      result = {zero_sign_2, 31'd0};
    end else if (tiny) begin
      result = {sign_2, 31'd0};
    end else if (overflow) begin
      result = {sign_2, 8'hFF, 23'd0};
    end else begin
      result = {sign_2, exponent_rounded, rounded[22:0]};
    end
  end

  // stage 3 registers
  logic clock_3;

  clock_gate u_gate_3 (
    .clock(clock),
    .enable(valid_2),
    .test_enable(scan_en),
    .gated_clock(clock_3)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_2;
    end
  end

  always_ff @(posedge clock_3) begin
    sum <= result;
  end

endmodule
