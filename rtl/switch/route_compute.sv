module route_compute #(
  parameter int PORTS = 4,
  parameter int PORT = 0,
  parameter bit CENTER = 1'b0
) (
  input  logic [2:0]             column,

  input  logic                   flit_valid,
  input  logic                   flit_vc,
  input  logic [15:0]            flit_head,

  input  logic [PORTS-1:0]       entry_fork,
  input  logic [PORTS-1:0]       entry_expected,
  input  logic [1:0]             entry_parent,
  input  logic                   entry_root,

  output logic                   forward_keep,
  output logic [PORTS-1:0]       forward_mask,
  output logic                   reduction_keep,
  output logic                   member,
  output logic [PORTS-1:0]       reduction_mask,
  output logic [PORTS-1:0]       expected,
  output logic                   root,

  output logic                   config_access,

  output logic                   empty_mask,
  output logic                   unexpected_branch,
  output logic                   not_group,
  output logic                   config_source
);

  import noc_pkg::*;

  localparam logic [PORTS-1:0] ARRIVAL = PORTS'(1) << PORT;

  logic [PORTS-1:0] column_mask;
  logic [PORTS-1:0] noc_mask;
  logic [PORTS-1:0] center_side;
  logic [PORTS-1:0] existing_ports;
  logic             config_here;
  logic             config_reachable;
  logic [PORTS-1:0] config_pass;
  logic [PORTS-1:0] parent_mask;
  logic [PORTS-1:0] fork_mask;
  logic [PORTS-1:0] pass_mask;
  logic [1:0]       mode;
  logic             forward;
  logic             reduction;
  logic             configuration;
  logic             config_port;
  logic             config_read;
  logic             config_read_all;

  if (CENTER) begin : g_center
    center_route u_center_route (
      .head(flit_head),
      .column_mask(column_mask),
      .noc_mask(noc_mask),
      .center_side(center_side),
      .existing_ports(existing_ports),
      .config_here(config_here),
      .config_reachable(config_reachable),
      .config_pass(config_pass)
    );
  end else begin : g_tile
    tile_route u_tile_route (
      .column(column),
      .head(flit_head),
      .column_mask(column_mask),
      .noc_mask(noc_mask),
      .center_side(center_side),
      .existing_ports(existing_ports),
      .config_here(config_here),
      .config_reachable(config_reachable),
      .config_pass(config_pass)
    );
  end

  assign mode = flit_head[15:14];
  assign forward = flit_valid & ~flit_vc;
  assign reduction = flit_valid & flit_vc;
  assign configuration = forward & (mode == MODE_CONFIG);
  assign config_port = center_side[PORT];

  // forward channel
  assign fork_mask = (mode == MODE_GROUP) ? entry_fork : column_mask;
  assign pass_mask = config_pass & existing_ports;
  assign config_read = flit_head[9];
  assign config_read_all = config_read & (flit_head[13:10] == TARGET_ALL);

  always_comb begin
    forward_mask = fork_mask & existing_ports & ~ARRIVAL;
    if (mode == MODE_CONFIG) begin
      forward_mask = (config_read && config_here) ? (noc_mask & existing_ports) : pass_mask;
    end
  end

  assign config_access = configuration & config_port & (config_here | (flit_head[13:10] == TARGET_ALL));
  assign config_source = configuration & ~(config_port & config_reachable);
  assign forward_keep = forward & (mode != MODE_CONFIG) & (forward_mask != '0)
                      | configuration & config_port & config_reachable & ~config_read_all & ~(config_read & config_here) & (pass_mask != '0);

  // reduction channel
  assign parent_mask = (PORTS'(1) << entry_parent) & existing_ports;
  assign not_group = reduction & (mode != MODE_GROUP);
  assign member = reduction & (mode == MODE_GROUP) & (entry_expected != '0) & entry_expected[PORT];
  assign unexpected_branch = reduction & (mode == MODE_GROUP) & (entry_expected != '0) & ~entry_expected[PORT];
  assign expected = entry_expected;
  assign root = entry_root;

  always_comb begin
    reduction_mask = parent_mask & ~ARRIVAL;
    if (entry_expected != '0) begin
      reduction_mask = entry_root ? (entry_fork & existing_ports) : parent_mask;
    end
  end

  assign reduction_keep = reduction & (mode == MODE_GROUP) & ((entry_expected != '0) ? entry_expected[PORT] : (reduction_mask != '0));

  assign empty_mask = forward & (mode != MODE_CONFIG) & (forward_mask == '0)
                    | reduction & (mode == MODE_GROUP) & (entry_expected == '0) & (reduction_mask == '0);

endmodule
