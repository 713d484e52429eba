module noc_beat_accept #(
  parameter int ADDRESS_WIDTH = 3
) (
  input  logic                   noc_clk,
  input  logic                   clear,
  input  logic                   open,

  input  logic                   noc_rx_tvalid,
  output logic                   noc_rx_tready,
  input  logic                   slot_valid_first,
  input  logic                   slot_valid_second,

  input  logic [ADDRESS_WIDTH:0] write_pointer,
  input  logic [ADDRESS_WIDTH:0] write_read_gray,
  output logic                   write_enable
);

  localparam int DEPTH = 1 << ADDRESS_WIDTH;

  logic [ADDRESS_WIDTH:0] read_pointer;
  logic [ADDRESS_WIDTH:0] level_next;

  always_comb begin
    read_pointer[ADDRESS_WIDTH] = write_read_gray[ADDRESS_WIDTH];
    for (int bit_index = ADDRESS_WIDTH - 1; bit_index >= 0; bit_index--) begin
      read_pointer[bit_index] = read_pointer[bit_index+1] ^ write_read_gray[bit_index];
    end
  end

  // beats without a valid slot are accepted and dropped here
  assign write_enable = noc_rx_tvalid && noc_rx_tready && (slot_valid_first || slot_valid_second);
  assign level_next = write_pointer - read_pointer + (ADDRESS_WIDTH + 1)'(write_enable);

  always_ff @(posedge noc_clk) begin
    if (clear) begin
      noc_rx_tready <= 1'b0;
    end else begin
      noc_rx_tready <= open && (level_next < (ADDRESS_WIDTH + 1)'(DEPTH));
    end
  end

endmodule
