module switch_row (
  input  logic         core_clk,
  input  logic         noc_clk,
  input  logic         core_rst_n,
  input  logic         noc_rst_n,

  input  logic         north0_rx_valid,
  input  logic         north0_rx_vc,
  input  logic         north0_rx_up,
  input  logic [15:0]  north0_rx_head,
  input  logic [127:0] north0_rx_data,
  output logic [1:0]   north0_rx_credit,
  output logic         north0_tx_valid,
  output logic         north0_tx_vc,
  output logic         north0_tx_up,
  output logic [15:0]  north0_tx_head,
  output logic [127:0] north0_tx_data,
  input  logic [1:0]   north0_tx_credit,

  input  logic         north1_rx_valid,
  input  logic         north1_rx_vc,
  input  logic         north1_rx_up,
  input  logic [15:0]  north1_rx_head,
  input  logic [127:0] north1_rx_data,
  output logic [1:0]   north1_rx_credit,
  output logic         north1_tx_valid,
  output logic         north1_tx_vc,
  output logic         north1_tx_up,
  output logic [15:0]  north1_tx_head,
  output logic [127:0] north1_tx_data,
  input  logic [1:0]   north1_tx_credit,

  input  logic         north2_rx_valid,
  input  logic         north2_rx_vc,
  input  logic         north2_rx_up,
  input  logic [15:0]  north2_rx_head,
  input  logic [127:0] north2_rx_data,
  output logic [1:0]   north2_rx_credit,
  output logic         north2_tx_valid,
  output logic         north2_tx_vc,
  output logic         north2_tx_up,
  output logic [15:0]  north2_tx_head,
  output logic [127:0] north2_tx_data,
  input  logic [1:0]   north2_tx_credit,

  input  logic         north3_rx_valid,
  input  logic         north3_rx_vc,
  input  logic         north3_rx_up,
  input  logic [15:0]  north3_rx_head,
  input  logic [127:0] north3_rx_data,
  output logic [1:0]   north3_rx_credit,
  output logic         north3_tx_valid,
  output logic         north3_tx_vc,
  output logic         north3_tx_up,
  output logic [15:0]  north3_tx_head,
  output logic [127:0] north3_tx_data,
  input  logic [1:0]   north3_tx_credit,

  input  logic         north4_rx_valid,
  input  logic         north4_rx_vc,
  input  logic         north4_rx_up,
  input  logic [15:0]  north4_rx_head,
  input  logic [127:0] north4_rx_data,
  output logic [1:0]   north4_rx_credit,
  output logic         north4_tx_valid,
  output logic         north4_tx_vc,
  output logic         north4_tx_up,
  output logic [15:0]  north4_tx_head,
  output logic [127:0] north4_tx_data,
  input  logic [1:0]   north4_tx_credit,

  input  logic         north5_rx_valid,
  input  logic         north5_rx_vc,
  input  logic         north5_rx_up,
  input  logic [15:0]  north5_rx_head,
  input  logic [127:0] north5_rx_data,
  output logic [1:0]   north5_rx_credit,
  output logic         north5_tx_valid,
  output logic         north5_tx_vc,
  output logic         north5_tx_up,
  output logic [15:0]  north5_tx_head,
  output logic [127:0] north5_tx_data,
  input  logic [1:0]   north5_tx_credit,

  input  logic         north6_rx_valid,
  input  logic         north6_rx_vc,
  input  logic         north6_rx_up,
  input  logic [15:0]  north6_rx_head,
  input  logic [127:0] north6_rx_data,
  output logic [1:0]   north6_rx_credit,
  output logic         north6_tx_valid,
  output logic         north6_tx_vc,
  output logic         north6_tx_up,
  output logic [15:0]  north6_tx_head,
  output logic [127:0] north6_tx_data,
  input  logic [1:0]   north6_tx_credit,

  input  logic         north7_rx_valid,
  input  logic         north7_rx_vc,
  input  logic         north7_rx_up,
  input  logic [15:0]  north7_rx_head,
  input  logic [127:0] north7_rx_data,
  output logic [1:0]   north7_rx_credit,
  output logic         north7_tx_valid,
  output logic         north7_tx_vc,
  output logic         north7_tx_up,
  output logic [15:0]  north7_tx_head,
  output logic [127:0] north7_tx_data,
  input  logic [1:0]   north7_tx_credit,

  input  logic         south0_rx_valid,
  input  logic         south0_rx_vc,
  input  logic         south0_rx_up,
  input  logic [15:0]  south0_rx_head,
  input  logic [127:0] south0_rx_data,
  output logic [1:0]   south0_rx_credit,
  output logic         south0_tx_valid,
  output logic         south0_tx_vc,
  output logic         south0_tx_up,
  output logic [15:0]  south0_tx_head,
  output logic [127:0] south0_tx_data,
  input  logic [1:0]   south0_tx_credit,

  input  logic         south1_rx_valid,
  input  logic         south1_rx_vc,
  input  logic         south1_rx_up,
  input  logic [15:0]  south1_rx_head,
  input  logic [127:0] south1_rx_data,
  output logic [1:0]   south1_rx_credit,
  output logic         south1_tx_valid,
  output logic         south1_tx_vc,
  output logic         south1_tx_up,
  output logic [15:0]  south1_tx_head,
  output logic [127:0] south1_tx_data,
  input  logic [1:0]   south1_tx_credit,

  input  logic         south2_rx_valid,
  input  logic         south2_rx_vc,
  input  logic         south2_rx_up,
  input  logic [15:0]  south2_rx_head,
  input  logic [127:0] south2_rx_data,
  output logic [1:0]   south2_rx_credit,
  output logic         south2_tx_valid,
  output logic         south2_tx_vc,
  output logic         south2_tx_up,
  output logic [15:0]  south2_tx_head,
  output logic [127:0] south2_tx_data,
  input  logic [1:0]   south2_tx_credit,

  input  logic         south3_rx_valid,
  input  logic         south3_rx_vc,
  input  logic         south3_rx_up,
  input  logic [15:0]  south3_rx_head,
  input  logic [127:0] south3_rx_data,
  output logic [1:0]   south3_rx_credit,
  output logic         south3_tx_valid,
  output logic         south3_tx_vc,
  output logic         south3_tx_up,
  output logic [15:0]  south3_tx_head,
  output logic [127:0] south3_tx_data,
  input  logic [1:0]   south3_tx_credit,

  input  logic         south4_rx_valid,
  input  logic         south4_rx_vc,
  input  logic         south4_rx_up,
  input  logic [15:0]  south4_rx_head,
  input  logic [127:0] south4_rx_data,
  output logic [1:0]   south4_rx_credit,
  output logic         south4_tx_valid,
  output logic         south4_tx_vc,
  output logic         south4_tx_up,
  output logic [15:0]  south4_tx_head,
  output logic [127:0] south4_tx_data,
  input  logic [1:0]   south4_tx_credit,

  input  logic         south5_rx_valid,
  input  logic         south5_rx_vc,
  input  logic         south5_rx_up,
  input  logic [15:0]  south5_rx_head,
  input  logic [127:0] south5_rx_data,
  output logic [1:0]   south5_rx_credit,
  output logic         south5_tx_valid,
  output logic         south5_tx_vc,
  output logic         south5_tx_up,
  output logic [15:0]  south5_tx_head,
  output logic [127:0] south5_tx_data,
  input  logic [1:0]   south5_tx_credit,

  input  logic         south6_rx_valid,
  input  logic         south6_rx_vc,
  input  logic         south6_rx_up,
  input  logic [15:0]  south6_rx_head,
  input  logic [127:0] south6_rx_data,
  output logic [1:0]   south6_rx_credit,
  output logic         south6_tx_valid,
  output logic         south6_tx_vc,
  output logic         south6_tx_up,
  output logic [15:0]  south6_tx_head,
  output logic [127:0] south6_tx_data,
  input  logic [1:0]   south6_tx_credit,

  input  logic         south7_rx_valid,
  input  logic         south7_rx_vc,
  input  logic         south7_rx_up,
  input  logic [15:0]  south7_rx_head,
  input  logic [127:0] south7_rx_data,
  output logic [1:0]   south7_rx_credit,
  output logic         south7_tx_valid,
  output logic         south7_tx_vc,
  output logic         south7_tx_up,
  output logic [15:0]  south7_tx_head,
  output logic [127:0] south7_tx_data,
  input  logic [1:0]   south7_tx_credit,

  input  logic         noc_rx_tvalid,
  output logic         noc_rx_tready,
  input  logic [255:0] noc_rx_tdata,
  input  logic [35:0]  noc_rx_tuser,
  output logic         noc_tx_tvalid,
  input  logic         noc_tx_tready,
  output logic [255:0] noc_tx_tdata,
  output logic [35:0]  noc_tx_tuser,

  input  logic         scan_en,
  input  logic [36:0]  scan_in,
  output logic [36:0]  scan_out
);

  // tile 0 to tile 1
  logic         eastward_tile_0_valid;
  logic         eastward_tile_0_vc;
  logic         eastward_tile_0_up;
  logic [15:0]  eastward_tile_0_head;
  logic [127:0] eastward_tile_0_data;
  logic [1:0]   eastward_tile_0_credit;
  logic         westward_tile_1_valid;
  logic         westward_tile_1_vc;
  logic         westward_tile_1_up;
  logic [15:0]  westward_tile_1_head;
  logic [127:0] westward_tile_1_data;
  logic [1:0]   westward_tile_1_credit;

  // tile 1 to tile 2
  logic         eastward_tile_1_valid;
  logic         eastward_tile_1_vc;
  logic         eastward_tile_1_up;
  logic [15:0]  eastward_tile_1_head;
  logic [127:0] eastward_tile_1_data;
  logic [1:0]   eastward_tile_1_credit;
  logic         westward_tile_2_valid;
  logic         westward_tile_2_vc;
  logic         westward_tile_2_up;
  logic [15:0]  westward_tile_2_head;
  logic [127:0] westward_tile_2_data;
  logic [1:0]   westward_tile_2_credit;

  // tile 2 to tile 3
  logic         eastward_tile_2_valid;
  logic         eastward_tile_2_vc;
  logic         eastward_tile_2_up;
  logic [15:0]  eastward_tile_2_head;
  logic [127:0] eastward_tile_2_data;
  logic [1:0]   eastward_tile_2_credit;
  logic         westward_tile_3_valid;
  logic         westward_tile_3_vc;
  logic         westward_tile_3_up;
  logic [15:0]  westward_tile_3_head;
  logic [127:0] westward_tile_3_data;
  logic [1:0]   westward_tile_3_credit;

  // tile 3 to center
  logic         eastward_tile_3_valid;
  logic         eastward_tile_3_vc;
  logic         eastward_tile_3_up;
  logic [15:0]  eastward_tile_3_head;
  logic [127:0] eastward_tile_3_data;
  logic [1:0]   eastward_tile_3_credit;
  logic         westward_center_valid;
  logic         westward_center_vc;
  logic         westward_center_up;
  logic [15:0]  westward_center_head;
  logic [127:0] westward_center_data;
  logic [1:0]   westward_center_credit;

  // center to tile 4
  logic         eastward_center_valid;
  logic         eastward_center_vc;
  logic         eastward_center_up;
  logic [15:0]  eastward_center_head;
  logic [127:0] eastward_center_data;
  logic [1:0]   eastward_center_credit;
  logic         westward_tile_4_valid;
  logic         westward_tile_4_vc;
  logic         westward_tile_4_up;
  logic [15:0]  westward_tile_4_head;
  logic [127:0] westward_tile_4_data;
  logic [1:0]   westward_tile_4_credit;

  // tile 4 to tile 5
  logic         eastward_tile_4_valid;
  logic         eastward_tile_4_vc;
  logic         eastward_tile_4_up;
  logic [15:0]  eastward_tile_4_head;
  logic [127:0] eastward_tile_4_data;
  logic [1:0]   eastward_tile_4_credit;
  logic         westward_tile_5_valid;
  logic         westward_tile_5_vc;
  logic         westward_tile_5_up;
  logic [15:0]  westward_tile_5_head;
  logic [127:0] westward_tile_5_data;
  logic [1:0]   westward_tile_5_credit;

  // tile 5 to tile 6
  logic         eastward_tile_5_valid;
  logic         eastward_tile_5_vc;
  logic         eastward_tile_5_up;
  logic [15:0]  eastward_tile_5_head;
  logic [127:0] eastward_tile_5_data;
  logic [1:0]   eastward_tile_5_credit;
  logic         westward_tile_6_valid;
  logic         westward_tile_6_vc;
  logic         westward_tile_6_up;
  logic [15:0]  westward_tile_6_head;
  logic [127:0] westward_tile_6_data;
  logic [1:0]   westward_tile_6_credit;

  // tile 6 to tile 7
  logic         eastward_tile_6_valid;
  logic         eastward_tile_6_vc;
  logic         eastward_tile_6_up;
  logic [15:0]  eastward_tile_6_head;
  logic [127:0] eastward_tile_6_data;
  logic [1:0]   eastward_tile_6_credit;
  logic         westward_tile_7_valid;
  logic         westward_tile_7_vc;
  logic         westward_tile_7_up;
  logic [15:0]  westward_tile_7_head;
  logic [127:0] westward_tile_7_data;
  logic [1:0]   westward_tile_7_credit;

  switch_tile u_tile_0 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .col_id(3'd0),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .west_rx_valid(1'b0),
    .west_rx_vc(1'b0),
    .west_rx_up(1'b0),
    .west_rx_head(16'd0),
    .west_rx_data(128'd0),
    .west_rx_credit(),
    .west_tx_valid(),
    .west_tx_vc(),
    .west_tx_up(),
    .west_tx_head(),
    .west_tx_data(),
    .west_tx_credit(2'b00),
    .east_rx_valid(westward_tile_1_valid),
    .east_rx_vc(westward_tile_1_vc),
    .east_rx_up(westward_tile_1_up),
    .east_rx_head(westward_tile_1_head),
    .east_rx_data(westward_tile_1_data),
    .east_rx_credit(westward_tile_1_credit),
    .east_tx_valid(eastward_tile_0_valid),
    .east_tx_vc(eastward_tile_0_vc),
    .east_tx_up(eastward_tile_0_up),
    .east_tx_head(eastward_tile_0_head),
    .east_tx_data(eastward_tile_0_data),
    .east_tx_credit(eastward_tile_0_credit),
    .north_rx_valid(north0_rx_valid),
    .north_rx_vc(north0_rx_vc),
    .north_rx_up(north0_rx_up),
    .north_rx_head(north0_rx_head),
    .north_rx_data(north0_rx_data),
    .north_rx_credit(north0_rx_credit),
    .north_tx_valid(north0_tx_valid),
    .north_tx_vc(north0_tx_vc),
    .north_tx_up(north0_tx_up),
    .north_tx_head(north0_tx_head),
    .north_tx_data(north0_tx_data),
    .north_tx_credit(north0_tx_credit),
    .south_rx_valid(south0_rx_valid),
    .south_rx_vc(south0_rx_vc),
    .south_rx_up(south0_rx_up),
    .south_rx_head(south0_rx_head),
    .south_rx_data(south0_rx_data),
    .south_rx_credit(south0_rx_credit),
    .south_tx_valid(south0_tx_valid),
    .south_tx_vc(south0_tx_vc),
    .south_tx_up(south0_tx_up),
    .south_tx_head(south0_tx_head),
    .south_tx_data(south0_tx_data),
    .south_tx_credit(south0_tx_credit)
  );

  switch_tile u_tile_1 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .col_id(3'd1),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .west_rx_valid(eastward_tile_0_valid),
    .west_rx_vc(eastward_tile_0_vc),
    .west_rx_up(eastward_tile_0_up),
    .west_rx_head(eastward_tile_0_head),
    .west_rx_data(eastward_tile_0_data),
    .west_rx_credit(eastward_tile_0_credit),
    .west_tx_valid(westward_tile_1_valid),
    .west_tx_vc(westward_tile_1_vc),
    .west_tx_up(westward_tile_1_up),
    .west_tx_head(westward_tile_1_head),
    .west_tx_data(westward_tile_1_data),
    .west_tx_credit(westward_tile_1_credit),
    .east_rx_valid(westward_tile_2_valid),
    .east_rx_vc(westward_tile_2_vc),
    .east_rx_up(westward_tile_2_up),
    .east_rx_head(westward_tile_2_head),
    .east_rx_data(westward_tile_2_data),
    .east_rx_credit(westward_tile_2_credit),
    .east_tx_valid(eastward_tile_1_valid),
    .east_tx_vc(eastward_tile_1_vc),
    .east_tx_up(eastward_tile_1_up),
    .east_tx_head(eastward_tile_1_head),
    .east_tx_data(eastward_tile_1_data),
    .east_tx_credit(eastward_tile_1_credit),
    .north_rx_valid(north1_rx_valid),
    .north_rx_vc(north1_rx_vc),
    .north_rx_up(north1_rx_up),
    .north_rx_head(north1_rx_head),
    .north_rx_data(north1_rx_data),
    .north_rx_credit(north1_rx_credit),
    .north_tx_valid(north1_tx_valid),
    .north_tx_vc(north1_tx_vc),
    .north_tx_up(north1_tx_up),
    .north_tx_head(north1_tx_head),
    .north_tx_data(north1_tx_data),
    .north_tx_credit(north1_tx_credit),
    .south_rx_valid(south1_rx_valid),
    .south_rx_vc(south1_rx_vc),
    .south_rx_up(south1_rx_up),
    .south_rx_head(south1_rx_head),
    .south_rx_data(south1_rx_data),
    .south_rx_credit(south1_rx_credit),
    .south_tx_valid(south1_tx_valid),
    .south_tx_vc(south1_tx_vc),
    .south_tx_up(south1_tx_up),
    .south_tx_head(south1_tx_head),
    .south_tx_data(south1_tx_data),
    .south_tx_credit(south1_tx_credit)
  );

  switch_tile u_tile_2 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .col_id(3'd2),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .west_rx_valid(eastward_tile_1_valid),
    .west_rx_vc(eastward_tile_1_vc),
    .west_rx_up(eastward_tile_1_up),
    .west_rx_head(eastward_tile_1_head),
    .west_rx_data(eastward_tile_1_data),
    .west_rx_credit(eastward_tile_1_credit),
    .west_tx_valid(westward_tile_2_valid),
    .west_tx_vc(westward_tile_2_vc),
    .west_tx_up(westward_tile_2_up),
    .west_tx_head(westward_tile_2_head),
    .west_tx_data(westward_tile_2_data),
    .west_tx_credit(westward_tile_2_credit),
    .east_rx_valid(westward_tile_3_valid),
    .east_rx_vc(westward_tile_3_vc),
    .east_rx_up(westward_tile_3_up),
    .east_rx_head(westward_tile_3_head),
    .east_rx_data(westward_tile_3_data),
    .east_rx_credit(westward_tile_3_credit),
    .east_tx_valid(eastward_tile_2_valid),
    .east_tx_vc(eastward_tile_2_vc),
    .east_tx_up(eastward_tile_2_up),
    .east_tx_head(eastward_tile_2_head),
    .east_tx_data(eastward_tile_2_data),
    .east_tx_credit(eastward_tile_2_credit),
    .north_rx_valid(north2_rx_valid),
    .north_rx_vc(north2_rx_vc),
    .north_rx_up(north2_rx_up),
    .north_rx_head(north2_rx_head),
    .north_rx_data(north2_rx_data),
    .north_rx_credit(north2_rx_credit),
    .north_tx_valid(north2_tx_valid),
    .north_tx_vc(north2_tx_vc),
    .north_tx_up(north2_tx_up),
    .north_tx_head(north2_tx_head),
    .north_tx_data(north2_tx_data),
    .north_tx_credit(north2_tx_credit),
    .south_rx_valid(south2_rx_valid),
    .south_rx_vc(south2_rx_vc),
    .south_rx_up(south2_rx_up),
    .south_rx_head(south2_rx_head),
    .south_rx_data(south2_rx_data),
    .south_rx_credit(south2_rx_credit),
    .south_tx_valid(south2_tx_valid),
    .south_tx_vc(south2_tx_vc),
    .south_tx_up(south2_tx_up),
    .south_tx_head(south2_tx_head),
    .south_tx_data(south2_tx_data),
    .south_tx_credit(south2_tx_credit)
  );

  switch_tile u_tile_3 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .col_id(3'd3),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .west_rx_valid(eastward_tile_2_valid),
    .west_rx_vc(eastward_tile_2_vc),
    .west_rx_up(eastward_tile_2_up),
    .west_rx_head(eastward_tile_2_head),
    .west_rx_data(eastward_tile_2_data),
    .west_rx_credit(eastward_tile_2_credit),
    .west_tx_valid(westward_tile_3_valid),
    .west_tx_vc(westward_tile_3_vc),
    .west_tx_up(westward_tile_3_up),
    .west_tx_head(westward_tile_3_head),
    .west_tx_data(westward_tile_3_data),
    .west_tx_credit(westward_tile_3_credit),
    .east_rx_valid(westward_center_valid),
    .east_rx_vc(westward_center_vc),
    .east_rx_up(westward_center_up),
    .east_rx_head(westward_center_head),
    .east_rx_data(westward_center_data),
    .east_rx_credit(westward_center_credit),
    .east_tx_valid(eastward_tile_3_valid),
    .east_tx_vc(eastward_tile_3_vc),
    .east_tx_up(eastward_tile_3_up),
    .east_tx_head(eastward_tile_3_head),
    .east_tx_data(eastward_tile_3_data),
    .east_tx_credit(eastward_tile_3_credit),
    .north_rx_valid(north3_rx_valid),
    .north_rx_vc(north3_rx_vc),
    .north_rx_up(north3_rx_up),
    .north_rx_head(north3_rx_head),
    .north_rx_data(north3_rx_data),
    .north_rx_credit(north3_rx_credit),
    .north_tx_valid(north3_tx_valid),
    .north_tx_vc(north3_tx_vc),
    .north_tx_up(north3_tx_up),
    .north_tx_head(north3_tx_head),
    .north_tx_data(north3_tx_data),
    .north_tx_credit(north3_tx_credit),
    .south_rx_valid(south3_rx_valid),
    .south_rx_vc(south3_rx_vc),
    .south_rx_up(south3_rx_up),
    .south_rx_head(south3_rx_head),
    .south_rx_data(south3_rx_data),
    .south_rx_credit(south3_rx_credit),
    .south_tx_valid(south3_tx_valid),
    .south_tx_vc(south3_tx_vc),
    .south_tx_up(south3_tx_up),
    .south_tx_head(south3_tx_head),
    .south_tx_data(south3_tx_data),
    .south_tx_credit(south3_tx_credit)
  );

  switch_center u_center (
    .core_clk(core_clk),
    .noc_clk(noc_clk),
    .core_rst_n(core_rst_n),
    .noc_rst_n(noc_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[36:32]),
    .scan_out(scan_out[36:32]),
    .west_rx_valid(eastward_tile_3_valid),
    .west_rx_vc(eastward_tile_3_vc),
    .west_rx_up(eastward_tile_3_up),
    .west_rx_head(eastward_tile_3_head),
    .west_rx_data(eastward_tile_3_data),
    .west_rx_credit(eastward_tile_3_credit),
    .west_tx_valid(westward_center_valid),
    .west_tx_vc(westward_center_vc),
    .west_tx_up(westward_center_up),
    .west_tx_head(westward_center_head),
    .west_tx_data(westward_center_data),
    .west_tx_credit(westward_center_credit),
    .east_rx_valid(westward_tile_4_valid),
    .east_rx_vc(westward_tile_4_vc),
    .east_rx_up(westward_tile_4_up),
    .east_rx_head(westward_tile_4_head),
    .east_rx_data(westward_tile_4_data),
    .east_rx_credit(westward_tile_4_credit),
    .east_tx_valid(eastward_center_valid),
    .east_tx_vc(eastward_center_vc),
    .east_tx_up(eastward_center_up),
    .east_tx_head(eastward_center_head),
    .east_tx_data(eastward_center_data),
    .east_tx_credit(eastward_center_credit),
    .noc_rx_tvalid(noc_rx_tvalid),
    .noc_rx_tready(noc_rx_tready),
    .noc_rx_tdata(noc_rx_tdata),
    .noc_rx_tuser(noc_rx_tuser),
    .noc_tx_tvalid(noc_tx_tvalid),
    .noc_tx_tready(noc_tx_tready),
    .noc_tx_tdata(noc_tx_tdata),
    .noc_tx_tuser(noc_tx_tuser)
  );

  switch_tile u_tile_4 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .col_id(3'd4),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .west_rx_valid(eastward_center_valid),
    .west_rx_vc(eastward_center_vc),
    .west_rx_up(eastward_center_up),
    .west_rx_head(eastward_center_head),
    .west_rx_data(eastward_center_data),
    .west_rx_credit(eastward_center_credit),
    .west_tx_valid(westward_tile_4_valid),
    .west_tx_vc(westward_tile_4_vc),
    .west_tx_up(westward_tile_4_up),
    .west_tx_head(westward_tile_4_head),
    .west_tx_data(westward_tile_4_data),
    .west_tx_credit(westward_tile_4_credit),
    .east_rx_valid(westward_tile_5_valid),
    .east_rx_vc(westward_tile_5_vc),
    .east_rx_up(westward_tile_5_up),
    .east_rx_head(westward_tile_5_head),
    .east_rx_data(westward_tile_5_data),
    .east_rx_credit(westward_tile_5_credit),
    .east_tx_valid(eastward_tile_4_valid),
    .east_tx_vc(eastward_tile_4_vc),
    .east_tx_up(eastward_tile_4_up),
    .east_tx_head(eastward_tile_4_head),
    .east_tx_data(eastward_tile_4_data),
    .east_tx_credit(eastward_tile_4_credit),
    .north_rx_valid(north4_rx_valid),
    .north_rx_vc(north4_rx_vc),
    .north_rx_up(north4_rx_up),
    .north_rx_head(north4_rx_head),
    .north_rx_data(north4_rx_data),
    .north_rx_credit(north4_rx_credit),
    .north_tx_valid(north4_tx_valid),
    .north_tx_vc(north4_tx_vc),
    .north_tx_up(north4_tx_up),
    .north_tx_head(north4_tx_head),
    .north_tx_data(north4_tx_data),
    .north_tx_credit(north4_tx_credit),
    .south_rx_valid(south4_rx_valid),
    .south_rx_vc(south4_rx_vc),
    .south_rx_up(south4_rx_up),
    .south_rx_head(south4_rx_head),
    .south_rx_data(south4_rx_data),
    .south_rx_credit(south4_rx_credit),
    .south_tx_valid(south4_tx_valid),
    .south_tx_vc(south4_tx_vc),
    .south_tx_up(south4_tx_up),
    .south_tx_head(south4_tx_head),
    .south_tx_data(south4_tx_data),
    .south_tx_credit(south4_tx_credit)
  );

  switch_tile u_tile_5 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .col_id(3'd5),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20]),
    .west_rx_valid(eastward_tile_4_valid),
    .west_rx_vc(eastward_tile_4_vc),
    .west_rx_up(eastward_tile_4_up),
    .west_rx_head(eastward_tile_4_head),
    .west_rx_data(eastward_tile_4_data),
    .west_rx_credit(eastward_tile_4_credit),
    .west_tx_valid(westward_tile_5_valid),
    .west_tx_vc(westward_tile_5_vc),
    .west_tx_up(westward_tile_5_up),
    .west_tx_head(westward_tile_5_head),
    .west_tx_data(westward_tile_5_data),
    .west_tx_credit(westward_tile_5_credit),
    .east_rx_valid(westward_tile_6_valid),
    .east_rx_vc(westward_tile_6_vc),
    .east_rx_up(westward_tile_6_up),
    .east_rx_head(westward_tile_6_head),
    .east_rx_data(westward_tile_6_data),
    .east_rx_credit(westward_tile_6_credit),
    .east_tx_valid(eastward_tile_5_valid),
    .east_tx_vc(eastward_tile_5_vc),
    .east_tx_up(eastward_tile_5_up),
    .east_tx_head(eastward_tile_5_head),
    .east_tx_data(eastward_tile_5_data),
    .east_tx_credit(eastward_tile_5_credit),
    .north_rx_valid(north5_rx_valid),
    .north_rx_vc(north5_rx_vc),
    .north_rx_up(north5_rx_up),
    .north_rx_head(north5_rx_head),
    .north_rx_data(north5_rx_data),
    .north_rx_credit(north5_rx_credit),
    .north_tx_valid(north5_tx_valid),
    .north_tx_vc(north5_tx_vc),
    .north_tx_up(north5_tx_up),
    .north_tx_head(north5_tx_head),
    .north_tx_data(north5_tx_data),
    .north_tx_credit(north5_tx_credit),
    .south_rx_valid(south5_rx_valid),
    .south_rx_vc(south5_rx_vc),
    .south_rx_up(south5_rx_up),
    .south_rx_head(south5_rx_head),
    .south_rx_data(south5_rx_data),
    .south_rx_credit(south5_rx_credit),
    .south_tx_valid(south5_tx_valid),
    .south_tx_vc(south5_tx_vc),
    .south_tx_up(south5_tx_up),
    .south_tx_head(south5_tx_head),
    .south_tx_data(south5_tx_data),
    .south_tx_credit(south5_tx_credit)
  );

  switch_tile u_tile_6 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .col_id(3'd6),
    .scan_en(scan_en),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24]),
    .west_rx_valid(eastward_tile_5_valid),
    .west_rx_vc(eastward_tile_5_vc),
    .west_rx_up(eastward_tile_5_up),
    .west_rx_head(eastward_tile_5_head),
    .west_rx_data(eastward_tile_5_data),
    .west_rx_credit(eastward_tile_5_credit),
    .west_tx_valid(westward_tile_6_valid),
    .west_tx_vc(westward_tile_6_vc),
    .west_tx_up(westward_tile_6_up),
    .west_tx_head(westward_tile_6_head),
    .west_tx_data(westward_tile_6_data),
    .west_tx_credit(westward_tile_6_credit),
    .east_rx_valid(westward_tile_7_valid),
    .east_rx_vc(westward_tile_7_vc),
    .east_rx_up(westward_tile_7_up),
    .east_rx_head(westward_tile_7_head),
    .east_rx_data(westward_tile_7_data),
    .east_rx_credit(westward_tile_7_credit),
    .east_tx_valid(eastward_tile_6_valid),
    .east_tx_vc(eastward_tile_6_vc),
    .east_tx_up(eastward_tile_6_up),
    .east_tx_head(eastward_tile_6_head),
    .east_tx_data(eastward_tile_6_data),
    .east_tx_credit(eastward_tile_6_credit),
    .north_rx_valid(north6_rx_valid),
    .north_rx_vc(north6_rx_vc),
    .north_rx_up(north6_rx_up),
    .north_rx_head(north6_rx_head),
    .north_rx_data(north6_rx_data),
    .north_rx_credit(north6_rx_credit),
    .north_tx_valid(north6_tx_valid),
    .north_tx_vc(north6_tx_vc),
    .north_tx_up(north6_tx_up),
    .north_tx_head(north6_tx_head),
    .north_tx_data(north6_tx_data),
    .north_tx_credit(north6_tx_credit),
    .south_rx_valid(south6_rx_valid),
    .south_rx_vc(south6_rx_vc),
    .south_rx_up(south6_rx_up),
    .south_rx_head(south6_rx_head),
    .south_rx_data(south6_rx_data),
    .south_rx_credit(south6_rx_credit),
    .south_tx_valid(south6_tx_valid),
    .south_tx_vc(south6_tx_vc),
    .south_tx_up(south6_tx_up),
    .south_tx_head(south6_tx_head),
    .south_tx_data(south6_tx_data),
    .south_tx_credit(south6_tx_credit)
  );

  switch_tile u_tile_7 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .col_id(3'd7),
    .scan_en(scan_en),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28]),
    .west_rx_valid(eastward_tile_6_valid),
    .west_rx_vc(eastward_tile_6_vc),
    .west_rx_up(eastward_tile_6_up),
    .west_rx_head(eastward_tile_6_head),
    .west_rx_data(eastward_tile_6_data),
    .west_rx_credit(eastward_tile_6_credit),
    .west_tx_valid(westward_tile_7_valid),
    .west_tx_vc(westward_tile_7_vc),
    .west_tx_up(westward_tile_7_up),
    .west_tx_head(westward_tile_7_head),
    .west_tx_data(westward_tile_7_data),
    .west_tx_credit(westward_tile_7_credit),
    .east_rx_valid(1'b0),
    .east_rx_vc(1'b0),
    .east_rx_up(1'b0),
    .east_rx_head(16'd0),
    .east_rx_data(128'd0),
    .east_rx_credit(),
    .east_tx_valid(),
    .east_tx_vc(),
    .east_tx_up(),
    .east_tx_head(),
    .east_tx_data(),
    .east_tx_credit(2'b00),
    .north_rx_valid(north7_rx_valid),
    .north_rx_vc(north7_rx_vc),
    .north_rx_up(north7_rx_up),
    .north_rx_head(north7_rx_head),
    .north_rx_data(north7_rx_data),
    .north_rx_credit(north7_rx_credit),
    .north_tx_valid(north7_tx_valid),
    .north_tx_vc(north7_tx_vc),
    .north_tx_up(north7_tx_up),
    .north_tx_head(north7_tx_head),
    .north_tx_data(north7_tx_data),
    .north_tx_credit(north7_tx_credit),
    .south_rx_valid(south7_rx_valid),
    .south_rx_vc(south7_rx_vc),
    .south_rx_up(south7_rx_up),
    .south_rx_head(south7_rx_head),
    .south_rx_data(south7_rx_data),
    .south_rx_credit(south7_rx_credit),
    .south_tx_valid(south7_tx_valid),
    .south_tx_vc(south7_tx_vc),
    .south_tx_up(south7_tx_up),
    .south_tx_head(south7_tx_head),
    .south_tx_data(south7_tx_data),
    .south_tx_credit(south7_tx_credit)
  );

endmodule
