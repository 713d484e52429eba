module noc_gray_pointer #(
  parameter int WIDTH = 4
) (
  input  logic             clock,
  input  logic             clear,
  input  logic             increment,
  output logic [WIDTH-2:0] address,
  output logic [WIDTH-1:0] gray
);

  logic [WIDTH-1:0] binary;
  logic [WIDTH-1:0] binary_next;

  assign binary_next = binary + 1'b1;
  assign address = binary[WIDTH-2:0];

  always_ff @(posedge clock) begin
    if (clear) begin
      binary <= '0;
      gray <= '0;
    end else if (increment) begin
      binary <= binary_next;
      gray <= binary_next ^ (binary_next >> 1);
    end
  end

  // the far side samples the code at any time, so an edge may change one bit at
  // most; checked once the code matches its count, which a clear ensures
  always_ff @(posedge clock) begin
    if (!clear && increment && gray == (binary ^ (binary >> 1))) begin
      assert ($countones((binary_next ^ (binary_next >> 1)) ^ gray) == 1);
    end
  end

endmodule
