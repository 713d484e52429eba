module reduction_assembler #(
  parameter int LANES = 2
) (
  input  logic                   clock,
  input  logic                   reset,
  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0][31:0] lane_sum,
  output logic                   complete,
  output logic [127:0]           sum
);

  logic [1:0]  position;
  logic [31:0] partial [3];
  logic [2:0]  valid_count;
  logic [2:0]  position_end;
  logic [2:0]  position_lane [LANES];

  // valid lanes are always the lowest ones
  always_comb begin
    valid_count = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      valid_count = valid_count + 3'(lane_valid[lane]);
    end
  end

  assign position_end = {1'b0, position} + valid_count;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      position_lane[lane] = {1'b0, position} + 3'(lane);
    end
  end

  assign complete = position_end[2];

  // words not yet delivered read as zero
  always_comb begin
    sum = '0;
    for (int word = 0; word < 3; word++) begin
      if (2'(word) < position) begin
        sum[32*word +: 32] = partial[word];
      end
    end
    for (int word = 0; word < 4; word++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (position_lane[lane] == 3'(word)) begin
          sum[32*word +: 32] = lane_sum[lane];
        end
      end
    end
  end

  // the fourth word always completes a sum, so it is never held
  always_ff @(posedge clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_valid[lane] && position_lane[lane][1:0] != 2'd3) begin
        partial[position_lane[lane][1:0]] <= lane_sum[lane];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      position <= 2'd0;
    end else begin
      position <= position_end[1:0];
    end
  end

endmodule
