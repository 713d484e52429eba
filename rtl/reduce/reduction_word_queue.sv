module reduction_word_queue #(
  parameter int LANES = 2
) (
  input  logic                   clock,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic                   load,
  input  logic [127:0]           push_a,
  input  logic [127:0]           push_b,
  input  logic [127:0]           push_c,
  output logic                   space_next,
  output logic [LANES-1:0]       lane_valid,
  output logic [LANES-1:0][31:0] lane_a,
  output logic [LANES-1:0][31:0] lane_b,
  output logic [LANES-1:0][31:0] lane_c,
  output logic                   last_word
);

  // words wait in two rows of four, one join per row
  logic [31:0] word_a [8];
  logic [31:0] word_b [8];
  logic [31:0] word_c [8];
  logic        write_row;
  logic [2:0]  read_pointer;
  logic [3:0]  count;

  for (genvar row = 0; row < 2; row++) begin : g_row
    logic        row_clock;
    logic [31:0] row_a [4];
    logic [31:0] row_b [4];
    logic [31:0] row_c [4];

    clock_gate u_gate (
      .clock(clock),
      .enable(load & (write_row == 1'(row))),
      .test_enable(scan_en),
      .gated_clock(row_clock)
    );

    always_ff @(posedge row_clock) begin
      for (int word = 0; word < 4; word++) begin
        row_a[word] <= push_a[32*word +: 32];
        row_b[word] <= push_b[32*word +: 32];
        row_c[word] <= push_c[32*word +: 32];
      end
    end

    for (genvar word = 0; word < 4; word++) begin : g_word
      assign word_a[4*row+word] = row_a[word];
      assign word_b[4*row+word] = row_b[word];
      assign word_c[4*row+word] = row_c[word];
    end
  end

  // the next LANES words, waiting ones first, then the join that is pushed
  logic [3:0]             pop_waiting;
  logic [LANES-1:0]       next_valid;
  logic [LANES-1:0]       next_last;
  logic [LANES-1:0][31:0] next_a;
  logic [LANES-1:0][31:0] next_b;
  logic [LANES-1:0][31:0] next_c;
  logic [1:0]             push_word [LANES];
  logic                   last_waiting;
  logic                   last_pushed;

  assign pop_waiting = count < 4'(LANES) ? count : 4'(LANES);

  always_comb begin
    last_waiting = 1'b0;
    last_pushed = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      push_word[lane] = 2'(4'(lane) - count);
      next_valid[lane] = push | (4'(lane) < count);
      if (4'(lane) < count) begin
        next_a[lane] = word_a[read_pointer + 3'(lane)];
        next_b[lane] = word_b[read_pointer + 3'(lane)];
        next_c[lane] = word_c[read_pointer + 3'(lane)];
        next_last[lane] = (read_pointer[1:0] + 2'(lane)) == 2'd3;
        last_waiting = last_waiting | next_last[lane];
      end else begin
        next_a[lane] = push_a[32*push_word[lane] +: 32];
        next_b[lane] = push_b[32*push_word[lane] +: 32];
        next_c[lane] = push_c[32*push_word[lane] +: 32];
        next_last[lane] = push_word[lane] == 2'd3;
      end
      last_pushed = last_pushed | next_last[lane];
    end
  end

  // push arrives late, so it only selects between values from registers
  logic [3:0] count_kept;
  logic [3:0] count_pushed;
  logic       space_kept;
  logic       space_pushed;

  assign count_kept = count - pop_waiting;
  assign count_pushed = count + 4'd4 - 4'(LANES);

  // a join may be pushed while the words left after the next pop fit in one row
  assign space_kept = count_kept <= 4'(LANES) + 4'd4;
  assign space_pushed = count_pushed <= 4'(LANES) + 4'd4;
  assign space_next = push ? space_pushed : space_kept;

  always_ff @(posedge clock) begin
    if (reset) begin
      write_row <= 1'b0;
      read_pointer <= 3'd0;
      count <= 4'd0;
      lane_valid <= '0;
      last_word <= 1'b0;
    end else begin
      write_row <= write_row ^ push;
      read_pointer <= read_pointer + (push ? 3'(LANES) : pop_waiting[2:0]);
      count <= push ? count_pushed : count_kept;
      lane_valid <= next_valid;
      last_word <= push ? last_pushed : last_waiting;
    end
  end

  // lane operand registers
  // a lane that gets no word loads a stale one, which its invalid input hides
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        lane_clock;
    logic [31:0] held_a;
    logic [31:0] held_b;
    logic [31:0] held_c;

    clock_gate u_gate (
      .clock(clock),
      .enable(load | (4'(lane) < count)),
      .test_enable(scan_en),
      .gated_clock(lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      held_a <= next_a[lane];
      held_b <= next_b[lane];
      held_c <= next_c[lane];
    end

    assign lane_a[lane] = held_a;
    assign lane_b[lane] = held_b;
    assign lane_c[lane] = held_c;
  end

endmodule
