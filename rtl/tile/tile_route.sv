module tile_route (
  input  logic [2:0]  column,
  input  logic [15:0] head,

  output logic [3:0]  column_mask,
  output logic [3:0]  noc_mask,
  output logic [3:0]  center_side,
  output logic [3:0]  existing_ports,
  output logic        config_here,
  output logic        config_reachable,
  output logic [3:0]  config_pass
);

  import noc_pkg::*;

  logic [7:0] range_columns;
  logic [7:0] columns;
  logic [7:0] below;
  logic [7:0] above;
  logic [7:0] own;
  logic       west_half;
  logic [3:0] target;
  logic       farther;

  // selected columns
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      range_columns[c] = (head[2:0] <= c[2:0]) && (c[2:0] <= head[5:3]);
      below[c] = c[2:0] < column;
      above[c] = c[2:0] > column;
      own[c] = c[2:0] == column;
    end
  end

  assign columns = (head[15:14] == MODE_RANGE) ? range_columns : head[7:0];
  assign west_half = ~column[2];

  // W, E, N, S
  assign noc_mask = west_half ? 4'b0010 : 4'b0001;
  assign column_mask[PORT_WEST] = (|(columns & below)) | (head[10] & ~west_half);
  assign column_mask[PORT_EAST] = (|(columns & above)) | (head[10] & west_half);
  assign column_mask[PORT_NORTH] = (|(columns & own)) & head[8];
  assign column_mask[PORT_SOUTH] = (|(columns & own)) & head[9];

  assign existing_ports = {2'b11, column != 3'd7, column != 3'd0};
  assign center_side = noc_mask;

  // configuration targets
  assign target = head[13:10];
  assign config_here = target == {1'b0, column};
  assign farther = west_half ? (target < {1'b0, column}) : ((target > {1'b0, column}) && (target < TARGET_CENTER));
  assign config_reachable = config_here | farther | (target == TARGET_ALL);
  assign config_pass = (farther | (target == TARGET_ALL)) ? (west_half ? 4'b0001 : 4'b0010) : 4'b0000;

endmodule
