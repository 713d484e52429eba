module noc_beat_accept #(
  parameter int ADDRESS_WIDTH = 3,
  parameter int WIDTH = 292
) (
  input  logic                   noc_clk,
  input  logic                   clear,
  input  logic                   open,
  input  logic                   scan_en,

  input  logic                   noc_rx_tvalid,
  output logic                   noc_rx_tready,
  input  logic [255:0]           noc_rx_tdata,
  input  logic [35:0]            noc_rx_tuser,

  input  logic [ADDRESS_WIDTH:0] write_pointer,
  input  logic [ADDRESS_WIDTH:0] write_read_gray,
  output logic                   write_enable,
  output logic [WIDTH-1:0]       write_data
);

  localparam int DEPTH = 1 << ADDRESS_WIDTH;

  // input registers
  // the pins go straight into registers, and a beat is taken when tvalid was
  // high together with the tready that was presented in the same cycle
  logic valid_in;
  logic ready_in;
  logic beat_clock;

  always_ff @(posedge noc_clk) begin
    if (clear) begin
      valid_in <= 1'b0;
      ready_in <= 1'b0;
    end else begin
      valid_in <= noc_rx_tvalid;
      ready_in <= noc_rx_tready;
    end
  end

  clock_gate u_beat_gate (
    .clock(noc_clk),
    .enable(noc_rx_tready),
    .test_enable(scan_en),
    .gated_clock(beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    write_data <= {noc_rx_tuser[35:18], noc_rx_tdata[255:128], noc_rx_tuser[17:0], noc_rx_tdata[127:0]};
  end

  // beats without a valid slot are accepted and dropped here
  assign write_enable = valid_in && ready_in && (write_data[WIDTH/2-1] || write_data[WIDTH-1]);

  // free entries
  // the taken beat is written at the next edge, and one more can be taken at
  // that edge while tready is high, so both are counted as written
  logic [ADDRESS_WIDTH:0] read_pointer;
  logic [ADDRESS_WIDTH:0] level_next;

  always_comb begin
    read_pointer[ADDRESS_WIDTH] = write_read_gray[ADDRESS_WIDTH];
    for (int bit_index = ADDRESS_WIDTH - 1; bit_index >= 0; bit_index--) begin
      read_pointer[bit_index] = read_pointer[bit_index+1] ^ write_read_gray[bit_index];
    end
  end

  assign level_next = write_pointer - read_pointer + (ADDRESS_WIDTH + 1)'(write_enable) + (ADDRESS_WIDTH + 1)'(noc_rx_tready);

  always_ff @(posedge noc_clk) begin
    if (clear) begin
      noc_rx_tready <= 1'b0;
    end else begin
      noc_rx_tready <= open && (level_next < (ADDRESS_WIDTH + 1)'(DEPTH));
    end
  end

endmodule
