module tile_route (
  input  logic [7:0]  below_columns,
  input  logic [7:0]  above_columns,
  input  logic [7:0]  own_column,
  input  logic [7:0]  farther_targets,
  input  logic        west_half,
  input  logic [15:0] head,

  output logic [3:0]  column_mask,
  output logic [3:0]  noc_mask,
  output logic [3:0]  center_side,
  output logic        config_here,
  output logic        config_reachable,
  output logic        target_all,
  output logic [3:0]  config_pass
);

  import noc_pkg::*;

  logic [2:0] first;
  logic [2:0] last;
  logic       range_valid;
  logic       west_columns;
  logic       east_columns;
  logic       own_selected;
  logic [3:0] target;
  logic       farther;

  // selected columns
  // a range reaches a column below this one when it starts below it, and one
  // above when it ends above it, so no column-by-column decode is needed
  assign first = head[2:0];
  assign last = head[5:3];
  assign range_valid = first <= last;

  always_comb begin
    if (head[15:14] == MODE_RANGE) begin
      west_columns = range_valid & below_columns[first];
      east_columns = range_valid & above_columns[last];
      own_selected = ~above_columns[first] & ~below_columns[last];
    end else begin
      west_columns = |(head[7:0] & below_columns);
      east_columns = |(head[7:0] & above_columns);
      own_selected = |(head[7:0] & own_column);
    end
  end

  // W, E, N, S
  assign noc_mask = west_half ? 4'b0010 : 4'b0001;
  assign column_mask[PORT_WEST] = west_columns | (head[10] & ~west_half);
  assign column_mask[PORT_EAST] = east_columns | (head[10] & west_half);
  assign column_mask[PORT_NORTH] = own_selected & head[8];
  assign column_mask[PORT_SOUTH] = own_selected & head[9];
  assign center_side = noc_mask;

  // configuration targets
  assign target = head[13:10];
  assign target_all = target == TARGET_ALL;
  assign config_here = ~target[3] & own_column[target[2:0]];
  assign farther = ~target[3] & farther_targets[target[2:0]];
  assign config_reachable = config_here | farther | target_all;
  assign config_pass = (farther | target_all) ? (west_half ? 4'b0001 : 4'b0010) : 4'b0000;

endmodule
