module group_table #(
  parameter int READS = 4,
  parameter int GROUPS = 64,
  parameter int ENTRY_WIDTH = 11
) (
  input  logic                                  clock,
  input  logic                                  reset,
  input  logic                                  scan_en,

  input  logic                                  write_valid,
  input  logic [5:0]                            write_group,
  input  logic [ENTRY_WIDTH-1:0]                write_entry,

  input  logic [READS-1:0][5:0]                 read_group,
  output logic [READS-1:0][ENTRY_WIDTH-1:0]     read_entry
);

  logic [GROUPS-1:0][ENTRY_WIDTH-1:0] entries;

  // each entry loads through its own clock gate, which opens only for an
  // accepted write. the late write_valid then reaches 64 gate enables rather
  // than a hold mux on every stored bit. the reset opens every gate.
  for (genvar group = 0; group < GROUPS; group++) begin : g_entry
    logic entry_clock;

    clock_gate u_clock_gate (
      .clock(clock),
      .enable(reset | (write_valid & (write_group == group[5:0]))),
      .test_enable(scan_en),
      .gated_clock(entry_clock)
    );

    logic [ENTRY_WIDTH-1:0] stored_entry;

    always_ff @(posedge entry_clock) begin
      if (reset) begin
        stored_entry <= '0;
      end else begin
        stored_entry <= write_entry;
      end
    end

    assign entries[group] = stored_entry;
  end

  always_comb begin
    for (int read = 0; read < READS; read++) begin
      read_entry[read] = entries[read_group[read]];
    end
  end

endmodule
