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
  // a subtraction inverts the significands ahead of the shift and fills with
  // ones, so that the adder of the next stage takes them as they are
  logic        subtract;
  logic [7:0]  difference_ab;
  logic [7:0]  difference_ba;
  logic [25:0] shift_a;
  logic [25:0] shift_b;
  logic [25:0] aligned_a;
  logic [25:0] aligned_b;

  assign subtract = sign_a ^ sign_b;
  assign difference_ab = exponent_a - exponent_b;
  assign difference_ba = exponent_b - exponent_a;
  assign shift_a = {significand_a, 2'b00} ^ {26{subtract}};
  assign shift_b = {significand_b, 2'b00} ^ {26{subtract}};
  assign aligned_a = 26'($signed({subtract, shift_a}) >>> difference_ba);
  assign aligned_b = 26'($signed({subtract, shift_b}) >>> difference_ab);

  // sticky bits
  // the shifted-out bits are nonzero when the lowest set bit lies below the
  // shift, and that bit is found while the exponent difference is formed
  logic [4:0] lowest_a;
  logic [4:0] lowest_b;
  logic       sticky_a;
  logic       sticky_b;

  always_comb begin
    lowest_a = 5'd25;
    lowest_b = 5'd25;
    for (int index = 24; index >= 2; index--) begin
      if (operand_a[index-2]) begin
        lowest_a = 5'(index);
      end
      if (operand_b[index-2]) begin
        lowest_b = 5'(index);
      end
    end
  end

  assign sticky_a = ~zero_a & (difference_ba > {3'b000, lowest_a});
  assign sticky_b = ~zero_b & (difference_ab > {3'b000, lowest_b});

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
    subtract_1 <= subtract;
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
  // the sticky bit passes straight to bit 0, and a subtraction carries into
  // bit 1 unless the sticky bit absorbed its increment
  logic        carry_in;
  logic [27:0] total;

  assign carry_in = subtract_1 & ~small_1[0];
  assign total[27:1] = {1'b0, large_1, 2'b00} + {subtract_1, small_1[26:1]} + 27'(carry_in);
  assign total[0] = small_1[0];

  // leading zero count of each byte
  // the count is finished in the next stage, because the add already fills
  // most of this one
  logic [31:0] search;
  logic [15:0] empty_2;
  logic [15:0] count_2;
  logic [7:0]  empty_4;
  logic [7:0][1:0] count_4;
  logic [3:0]  empty_8;
  logic [3:0][2:0] count_8;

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
  end

  // rounding source
  // a sum with three or more leading zeros comes from operands at most one
  // exponent apart and is exact, so only shifts of up to two places are
  // rounded. the top bits of the sum give that shift early, and the leading
  // one is dropped, since a zero sum is flagged by its count.
  logic [26:0] round_source;

  always_comb begin
    if (total[27]) begin
      round_source = total[26:0];
    end else if (total[26]) begin
      round_source = {total[25:0], 1'b0};
    end else begin
      round_source = {total[24:0], 2'b00};
    end
  end

  // stage 2 registers
  logic        valid_2;
  logic        sign_2;
  logic [7:0]  exponent_2;
  logic        carry_2;
  logic [26:0] round_2;
  logic        exact_2;
  logic [3:0]  empty_8_2;
  logic [3:0][2:0] count_8_2;
  logic [3:0]  exponent_empty_8_2;
  logic [3:0][2:0] exponent_count_8_2;
  logic        top_exponent_2;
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
    carry_2 <= total[27];
    round_2 <= round_source;
    exact_2 <= total[27:25] == 3'b000;
    empty_8_2 <= empty_8;
    count_8_2 <= count_8;
    exponent_empty_8_2 <= empty_8;
    exponent_count_8_2 <= count_8;
    top_exponent_2 <= exponent_1 == 8'd254;
    nan_2 <= nan_1;
    infinity_2 <= infinity_1;
    infinity_sign_2 <= infinity_sign_1;
    zero_sign_2 <= zero_sign_1;
  end

  // leading zero count
  // the shift and the exponent take their counts from separate copies of the
  // byte counts, to keep the fanout of each register down
  logic [4:0] shift_zeros;
  logic [5:0] exponent_zeros;

  function automatic logic [5:0] count_leading(input logic [3:0] empty, input logic [3:0][2:0] count);
    if (&empty) begin
      return 6'd32;
    end else if (empty[3] & empty[2]) begin
      return {2'b01, empty[1], empty[1] ? count[0] : count[1]};
    end else begin
      return {2'b00, empty[3], empty[3] ? count[2] : count[3]};
    end
  endfunction

  assign shift_zeros = 5'(count_leading(empty_8_2, count_8_2));
  assign exponent_zeros = count_leading(exponent_empty_8_2, exponent_count_8_2);

  // normalize
  // an exact sum was already shifted by two places into round_2
  logic [22:0] exact_fraction;
  logic [22:0] fraction;
  logic        round_bit;
  logic        sticky_bit;

  assign exact_fraction = 23'(({2'b00, round_2} << shift_zeros) >> 6);
  assign fraction = round_2[26:4];
  assign round_bit = round_2[3];
  assign sticky_bit = |round_2[2:0];

  // round to nearest even
  logic        round_up;
  logic [23:0] rounded;
  logic [22:0] mantissa;

  assign round_up = round_bit & (sticky_bit | fraction[0]);
  assign rounded = {1'b0, fraction} + 24'(round_up);
  assign mantissa = exact_2 ? exact_fraction : rounded[22:0];

  // exponent and range
  logic [7:0] exponent_normalized;
  logic [7:0] exponent_carried;
  logic       carry;
  logic [7:0] exponent_rounded;
  logic       exact_zero;
  logic       tiny;
  logic       overflow;

  assign exponent_normalized = exponent_2 + 8'd1 - {2'b00, exponent_zeros};
  assign exponent_carried = exponent_2 + 8'd2 - {2'b00, exponent_zeros};
  assign carry = rounded[23];
  assign exponent_rounded = carry ? exponent_carried : exponent_normalized;
  assign exact_zero = exponent_zeros[5];
  assign tiny = {2'b00, exponent_zeros} > exponent_2;

  // a rounding carry into exponent 255 leaves a zero mantissa and packs as
  // infinity by itself, so only exponent 254 without a shift needs the flag
  assign overflow = top_exponent_2 & carry_2;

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
      result = {sign_2, exponent_rounded, mantissa};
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
