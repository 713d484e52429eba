module flit_buffer #(
  parameter int DEPTH = 8,
  parameter int ROUTE_WIDTH = 4
) (
  input  logic                                clock,
  input  logic                                reset,
  input  logic                                scan_en,

  input  logic                                write_valid,
  input  logic [15:0]                         write_head,
  input  logic [127:0]                        write_data,
  input  logic [ROUTE_WIDTH-1:0]              write_route,
  input  logic                                pop,

  output logic                                head_valid,
  output logic [ROUTE_WIDTH-1:0]              head_route,
  output logic [5:0]                          head_group,
  output logic                                head_new,
  output logic [15:0]                         head_head,
  output logic [127:0]                        head_data,
  output logic [15:0]                         sent_head,
  output logic [127:0]                        sent_data,

  output logic [3:0]                          occupancy,
  output logic                                empty,
  output logic                                single,
  output logic [DEPTH-1:0]                    head_pointer,
  output logic [DEPTH-1:0]                    entry_valid,
  output logic [DEPTH-1:0][ROUTE_WIDTH-1:0]   entry_route,
  output logic [DEPTH-1:0][5:0]               entry_group
);

  logic [DEPTH-1:0]                entry_valid_bits;
  logic [DEPTH-1:0]                write_pointer;
  logic [DEPTH-1:0]                read_pointer;
  logic [DEPTH-1:0]                next_read_pointer;
  logic [DEPTH-1:0]                sent_pointer;
  logic [DEPTH-1:0][15:0]          entry_head;
  logic [DEPTH-1:0][127:0]         entry_data;
  logic [ROUTE_WIDTH-1:0]          next_route;
  logic [5:0]                      next_group;
  logic                            more_than_one;

  assign next_read_pointer = {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
  assign sent_pointer = {read_pointer[0], read_pointer[DEPTH-1:1]};
  assign more_than_one = occupancy > 4'd1;
  assign empty = occupancy == 4'd0;
  assign single = occupancy == 4'd1;
  assign head_pointer = read_pointer;
  assign entry_valid = entry_valid_bits;

  // entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clock;

    clock_gate u_clock_gate (
      .clock(clock),
      .enable(write_valid & write_pointer[entry]),
      .test_enable(scan_en),
      .gated_clock(entry_clock)
    );

    logic [15:0]            stored_head;
    logic [127:0]           stored_data;
    logic [ROUTE_WIDTH-1:0] stored_route;

    always_ff @(posedge entry_clock) begin
      stored_head <= write_head;
      stored_data <= write_data;
      stored_route <= write_route;
    end

    assign entry_head[entry] = stored_head;
    assign entry_data[entry] = stored_data;
    assign entry_route[entry] = stored_route;
    assign entry_group[entry] = stored_head[5:0];
  end

  // pointers and occupancy
  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      entry_valid_bits <= '0;
      occupancy <= '0;
    end else begin
      if (write_valid) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= next_read_pointer;
      end
      entry_valid_bits <= (entry_valid_bits | (write_valid ? write_pointer : '0)) & ~(pop ? read_pointer : '0);
      if (write_valid && !pop) begin
        occupancy <= occupancy + 1'b1;
      end else if (!write_valid && pop) begin
        occupancy <= occupancy - 1'b1;
      end
    end
  end

  // a write into a full buffer means that the sender overran its credits
  always_ff @(posedge clock) begin
    if (!reset) begin
      assert (!(write_valid && !pop && occupancy == 4'(DEPTH)));
    end
  end

  // head registers
  // the route and group of the head are kept in flops because the allocator
  // and the join check read them at the start of their cycle.
  always_comb begin
    next_route = '0;
    next_group = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (next_read_pointer[entry]) begin
        next_route = next_route | entry_route[entry];
        next_group = next_group | entry_group[entry];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      head_valid <= 1'b0;
      head_new <= 1'b0;
    end else if (pop) begin
      head_valid <= more_than_one | write_valid;
      head_new <= more_than_one | write_valid;
    end else begin
      head_valid <= head_valid | write_valid;
      head_new <= ~head_valid & write_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (pop && more_than_one) begin
      head_route <= next_route;
      head_group <= next_group;
    end else if (pop || !head_valid) begin
      head_route <= write_route;
      head_group <= write_head[5:0];
    end
  end

  // read ports
  always_comb begin
    head_head = '0;
    head_data = '0;
    sent_head = '0;
    sent_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_pointer[entry]) begin
        head_head = head_head | entry_head[entry];
        head_data = head_data | entry_data[entry];
      end
      if (sent_pointer[entry]) begin
        sent_head = sent_head | entry_head[entry];
        sent_data = sent_data | entry_data[entry];
      end
    end
  end

endmodule
