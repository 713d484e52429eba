module noc_async_fifo #(
  parameter int WIDTH = 145,
  parameter int ADDRESS_WIDTH = 3
) (
  input  logic                   scan_en,

  input  logic                   write_clock,
  input  logic                   write_clear,
  input  logic                   write_enable,
  input  logic [WIDTH-1:0]       write_data,
  output logic [ADDRESS_WIDTH:0] write_pointer,
  output logic [ADDRESS_WIDTH:0] write_read_gray,

  input  logic                   read_clock,
  input  logic                   read_clear,
  input  logic                   read_enable,
  output logic [WIDTH-1:0]       read_data,
  output logic                   read_empty
);

  localparam int DEPTH = 1 << ADDRESS_WIDTH;

  logic [ADDRESS_WIDTH-1:0] write_address;
  logic [ADDRESS_WIDTH:0]   write_gray;
  logic [ADDRESS_WIDTH-1:0] read_address;
  logic [ADDRESS_WIDTH:0]   read_gray;
  logic [ADDRESS_WIDTH:0]   read_write_gray;
  logic [WIDTH-1:0]         storage [DEPTH];

  // pointers
  noc_gray_pointer #(
    .WIDTH(ADDRESS_WIDTH + 1)
  ) u_write_pointer (
    .clock(write_clock),
    .clear(write_clear),
    .increment(write_enable),
    .address(write_address),
    .gray(write_gray)
  );

  noc_gray_pointer #(
    .WIDTH(ADDRESS_WIDTH + 1)
  ) u_read_pointer (
    .clock(read_clock),
    .clear(read_clear),
    .increment(read_enable),
    .address(read_address),
    .gray(read_gray)
  );

  // crossings
  synchronizer #(
    .WIDTH(ADDRESS_WIDTH + 1)
  ) u_read_to_write (
    .clock(write_clock),
    .reset(write_clear),
    .data_in(read_gray),
    .data_out(write_read_gray)
  );

  synchronizer #(
    .WIDTH(ADDRESS_WIDTH + 1)
  ) u_write_to_read (
    .clock(read_clock),
    .reset(read_clear),
    .data_in(write_gray),
    .data_out(read_write_gray)
  );

  always_comb begin
    write_pointer[ADDRESS_WIDTH] = write_gray[ADDRESS_WIDTH];
    for (int bit_index = ADDRESS_WIDTH - 1; bit_index >= 0; bit_index--) begin
      write_pointer[bit_index] = write_pointer[bit_index+1] ^ write_gray[bit_index];
    end
  end

  // storage, one gated clock per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_enable;
    logic             entry_clock;
    logic [WIDTH-1:0] entry_data;

    assign entry_enable = write_enable && (write_address == ADDRESS_WIDTH'(entry));

    clock_gate u_clock_gate (
      .clock(write_clock),
      .enable(entry_enable),
      .test_enable(scan_en),
      .gated_clock(entry_clock)
    );

    // storage is not reset because an entry is only read after it has been written
    always_ff @(posedge entry_clock) begin
      entry_data <= write_data;
    end

    assign storage[entry] = entry_data;
  end

  assign read_data = storage[read_address];
  assign read_empty = read_gray == read_write_gray;

endmodule
