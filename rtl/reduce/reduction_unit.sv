module reduction_unit #(
  parameter int LANES = 4,
  parameter int TAG_WIDTH = 32
) (
  input  logic                 clock,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 join_valid,
  input  logic                 join_hint,
  output logic                 join_ready,
  input  logic [127:0]         operand_a,
  input  logic [127:0]         operand_b,
  input  logic [127:0]         operand_c,
  input  logic [TAG_WIDTH-1:0] join_tag,
  output logic                 sum_valid,
  input  logic                 sum_ready,
  output logic [127:0]         sum_data,
  output logic [TAG_WIDTH-1:0] sum_tag
);

  // A join holds a slot from the cycle it is taken until its sum leaves, at
  // the earliest SUM_CYCLES later, and joins come at most LANES/4 a cycle.
  // One slot more keeps join_ready high while sums leave at once.
  localparam int SUM_CYCLES = (LANES == 4) ? 7 : (LANES == 1) ? 10 : 8;
  localparam int SLOTS = (SUM_CYCLES * LANES + 3) / 4 + 1;

  logic accept;
  logic load;
  logic leave;

  // join_valid settles late in the cycle, so the operand and tag gates open
  // on the early hint instead. while join_ready is high the row and slot that
  // they load are free, so a load without a join is harmless.
  assign accept = join_valid & join_ready;
  assign load = join_hint & join_ready;
  assign leave = sum_valid & sum_ready;

  always_ff @(posedge clock) begin
    if (!reset) begin
      assert (!(join_valid && !join_hint));
    end
  end

  // operands into the lanes
  logic [LANES-1:0]       lane_in_valid;
  logic [LANES-1:0][31:0] lane_a;
  logic [LANES-1:0][31:0] lane_b;
  logic [LANES-1:0][31:0] lane_c;
  logic                   last_word;
  logic                   space_next;

  if (LANES == 4) begin : g_operands
    logic         operand_valid;
    logic [127:0] operand_a_q;
    logic [127:0] operand_b_q;
    logic [127:0] operand_c_q;
    logic         operand_clock;

    clock_gate u_gate (
      .clock(clock),
      .enable(load),
      .test_enable(scan_en),
      .gated_clock(operand_clock)
    );

    always_ff @(posedge clock) begin
      if (reset) begin
        operand_valid <= 1'b0;
      end else begin
        operand_valid <= accept;
      end
    end

    always_ff @(posedge operand_clock) begin
      operand_a_q <= operand_a;
      operand_b_q <= operand_b;
      operand_c_q <= operand_c;
    end

    assign lane_in_valid = {4{operand_valid}};
    assign lane_a = operand_a_q;
    assign lane_b = operand_b_q;
    assign lane_c = operand_c_q;
    assign last_word = operand_valid;
    assign space_next = 1'b1;
  end else if (LANES == 2) begin : g_operands
    // A join takes the lanes for two cycles, words 0 and 1 first. Words 2
    // and 3 wait in their own registers, and no join is taken in the second
    // cycle, so nothing else needs to queue.
    logic              second_half;
    logic [1:0][31:0]  upper_a;
    logic [1:0][31:0]  upper_b;
    logic [1:0][31:0]  upper_c;
    logic [1:0][31:0]  held_a;
    logic [1:0][31:0]  held_b;
    logic [1:0][31:0]  held_c;
    logic              upper_clock;
    logic              held_clock;
    logic              lanes_valid;
    logic              lanes_last;

    clock_gate u_upper_gate (
      .clock(clock),
      .enable(load),
      .test_enable(scan_en),
      .gated_clock(upper_clock)
    );

    always_ff @(posedge upper_clock) begin
      upper_a <= operand_a[127:64];
      upper_b <= operand_b[127:64];
      upper_c <= operand_c[127:64];
    end

    clock_gate u_held_gate (
      .clock(clock),
      .enable(load | second_half),
      .test_enable(scan_en),
      .gated_clock(held_clock)
    );

    always_ff @(posedge held_clock) begin
      if (second_half) begin
        held_a <= upper_a;
        held_b <= upper_b;
        held_c <= upper_c;
      end else begin
        held_a <= operand_a[63:0];
        held_b <= operand_b[63:0];
        held_c <= operand_c[63:0];
      end
    end

    always_ff @(posedge clock) begin
      if (reset) begin
        second_half <= 1'b0;
        lanes_valid <= 1'b0;
        lanes_last <= 1'b0;
      end else begin
        second_half <= accept;
        lanes_valid <= accept | second_half;
        lanes_last <= second_half;
      end
    end

    assign lane_in_valid = {2{lanes_valid}};
    assign lane_a = held_a;
    assign lane_b = held_b;
    assign lane_c = held_c;
    assign last_word = lanes_last;
    assign space_next = !accept;
  end else begin : g_operands
    reduction_word_queue #(
      .LANES(LANES)
    ) u_word_queue (
      .clock(clock),
      .reset(reset),
      .scan_en(scan_en),
      .push(accept),
      .load(load),
      .push_a(operand_a),
      .push_b(operand_b),
      .push_c(operand_c),
      .space_next(space_next),
      .lane_valid(lane_in_valid),
      .lane_a(lane_a),
      .lane_b(lane_b),
      .lane_c(lane_c),
      .last_word(last_word)
    );
  end

  // lanes
  logic [LANES-1:0]       lane_out_valid;
  logic [LANES-1:0][31:0] lane_sum;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    reduction_lane u_lane (
      .clock(clock),
      .reset(reset),
      .scan_en(scan_en),
      .in_valid(lane_in_valid[lane]),
      .operand_a(lane_a[lane]),
      .operand_b(lane_b[lane]),
      .operand_c(lane_c[lane]),
      .out_valid(lane_out_valid[lane]),
      .sum(lane_sum[lane])
    );
  end

  // sums out of the lanes
  logic         complete;
  logic [127:0] complete_sum;

  if (LANES == 4) begin : g_sums
    assign complete = &lane_out_valid;
    assign complete_sum = lane_sum;
  end else begin : g_sums
    reduction_assembler #(
      .LANES(LANES)
    ) u_assembler (
      .clock(clock),
      .reset(reset),
      .lane_valid(lane_out_valid),
      .lane_sum(lane_sum),
      .complete(complete),
      .sum(complete_sum)
    );
  end

  // completion one cycle ahead, for a registered sum_valid
  logic [4:0] last_delay;
  logic       complete_next;

  always_ff @(posedge clock) begin
    if (reset) begin
      last_delay <= 5'd0;
    end else begin
      last_delay <= {last_delay[3:0], last_word};
    end
  end

  assign complete_next = last_delay[4];

  // result slots, allocated in join order
  logic [2:0]           allocate_pointer;
  logic [2:0]           fill_pointer;
  logic [2:0]           head_pointer;
  logic [3:0]           occupancy;
  logic [3:0]           occupancy_next;
  logic [3:0]           stored;
  logic [3:0]           stored_next;
  logic                 head_in_lanes;
  logic [TAG_WIDTH-1:0] tag_slot [SLOTS];
  logic [127:0]         data_slot [SLOTS];

  assign head_in_lanes = complete & (stored == 4'd0);

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic                 tag_clock;
    logic                 data_clock;
    logic [TAG_WIDTH-1:0] tag;
    logic [127:0]         data;

    clock_gate u_tag_gate (
      .clock(clock),
      .enable(load & (allocate_pointer == 3'(slot))),
      .test_enable(scan_en),
      .gated_clock(tag_clock)
    );

    // every sum is written, even one that leaves at once, to keep sum_ready off the gate enable
    clock_gate u_data_gate (
      .clock(clock),
      .enable(complete & (fill_pointer == 3'(slot))),
      .test_enable(scan_en),
      .gated_clock(data_clock)
    );

    always_ff @(posedge tag_clock) begin
      tag <= join_tag;
    end

    always_ff @(posedge data_clock) begin
      data <= complete_sum;
    end

    assign tag_slot[slot] = tag;
    assign data_slot[slot] = data;
  end

  // join_valid and sum_ready arrive late, so they only select between values from registers
  logic [3:0] occupancy_up;
  logic [3:0] occupancy_down;
  logic [3:0] stored_keep;
  logic [3:0] stored_leave;
  logic       ready_next;
  logic       valid_next;

  assign occupancy_up = occupancy + 4'd1;
  assign occupancy_down = occupancy - 4'd1;
  assign stored_keep = stored + 4'(complete);
  assign stored_leave = stored_keep - 4'd1;

  always_comb begin
    if (accept == leave) begin
      occupancy_next = occupancy;
      ready_next = occupancy < 4'(SLOTS);
    end else if (accept) begin
      occupancy_next = occupancy_up;
      ready_next = occupancy_up < 4'(SLOTS);
    end else begin
      occupancy_next = occupancy_down;
      ready_next = occupancy_down < 4'(SLOTS);
    end
  end

  assign stored_next = leave ? stored_leave : stored_keep;
  assign valid_next = complete_next | (leave ? stored_leave != 4'd0 : stored_keep != 4'd0);

  always_ff @(posedge clock) begin
    if (reset) begin
      allocate_pointer <= 3'd0;
      fill_pointer <= 3'd0;
      head_pointer <= 3'd0;
      occupancy <= 4'd0;
      stored <= 4'd0;
      join_ready <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      if (accept) begin
        allocate_pointer <= allocate_pointer == 3'(SLOTS - 1) ? 3'd0 : allocate_pointer + 3'd1;
      end
      if (complete) begin
        fill_pointer <= fill_pointer == 3'(SLOTS - 1) ? 3'd0 : fill_pointer + 3'd1;
      end
      if (leave) begin
        head_pointer <= head_pointer == 3'(SLOTS - 1) ? 3'd0 : head_pointer + 3'd1;
      end
      occupancy <= occupancy_next;
      stored <= stored_next;
      join_ready <= ready_next & space_next;
      sum_valid <= valid_next;
    end
  end

  // the slot count need not be a power of two, so the head slot is chosen by
  // compare and a pointer past the last slot reads zero
  logic [TAG_WIDTH-1:0] head_tag;
  logic [127:0]         head_data;

  always_comb begin
    head_tag = '0;
    head_data = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (head_pointer == 3'(slot)) begin
        head_tag = tag_slot[slot];
        head_data = data_slot[slot];
      end
    end
  end

  assign sum_data = head_in_lanes ? complete_sum : head_data;
  assign sum_tag = head_tag;

endmodule
