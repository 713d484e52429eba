module center_route (
  input  logic [15:0] head,

  output logic [2:0]  column_mask,
  output logic [2:0]  noc_mask,
  output logic [2:0]  center_side,
  output logic        config_here,
  output logic        config_reachable,
  output logic        target_all,
  output logic [2:0]  config_pass
);

  import noc_pkg::*;

  logic [7:0] range_columns;
  logic [7:0] columns;
  logic [3:0] target;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      range_columns[c] = (head[2:0] <= c[2:0]) && (c[2:0] <= head[5:3]);
    end
  end

  assign columns = (head[15:14] == MODE_RANGE) ? range_columns : head[7:0];

  // W, E, NoC
  assign column_mask[PORT_WEST] = |columns[3:0];
  assign column_mask[PORT_EAST] = |columns[7:4];
  assign column_mask[PORT_NOC] = head[10];

  assign noc_mask = 3'b100;
  assign center_side = 3'b100;

  // configuration targets
  assign target = head[13:10];
  assign target_all = target == TARGET_ALL;
  assign config_here = target == TARGET_CENTER;
  assign config_reachable = (target <= TARGET_CENTER) | target_all;
  assign config_pass[PORT_WEST] = (target < 4'd4) | target_all;
  assign config_pass[PORT_EAST] = ((target >= 4'd4) && (target < TARGET_CENTER)) | target_all;
  assign config_pass[PORT_NOC] = 1'b0;

endmodule
