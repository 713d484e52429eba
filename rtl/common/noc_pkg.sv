package noc_pkg;

  localparam int HEAD_WIDTH = 16;
  localparam int DATA_WIDTH = 128;
  localparam int FLIT_WIDTH = 1 + HEAD_WIDTH + DATA_WIDTH;
  localparam int DEPTH = 6;
  localparam int GROUPS = 64;

  // routing modes, column mask otherwise
  localparam logic [1:0] MODE_RANGE = 2'b01;
  localparam logic [1:0] MODE_GROUP = 2'b10;
  localparam logic [1:0] MODE_CONFIG = 2'b11;

  // channels
  localparam logic CHANNEL_FORWARD = 1'b0;
  localparam logic CHANNEL_REDUCTION = 1'b1;

  // tile ports
  localparam int PORT_WEST = 0;
  localparam int PORT_EAST = 1;
  localparam int PORT_NORTH = 2;
  localparam int PORT_SOUTH = 3;

  // center ports
  localparam int PORT_NOC = 2;

  // configuration targets
  localparam logic [3:0] TARGET_CENTER = 4'd8;
  localparam logic [3:0] TARGET_ALL = 4'd15;

  // register map
  localparam logic [8:0] REG_GROUP = 9'h000;
  localparam logic [8:0] REG_FLUSH = 9'h040;
  localparam logic [8:0] REG_CREDIT_LIMIT = 9'h080;
  localparam logic [8:0] REG_ERROR = 9'h0C0;
  localparam logic [8:0] REG_IDENTITY = 9'h0FF;

  // error counters
  localparam int ERROR_EMPTY_MASK = 0;
  localparam int ERROR_UNEXPECTED_BRANCH = 1;
  localparam int ERROR_NOT_GROUP = 2;
  localparam int ERROR_CONFIG_SOURCE = 3;
  localparam int ERROR_CONFIG_REJECT = 4;
  localparam int ERROR_MIXED_JOIN = 5;
  localparam int ERRORS = 6;

  localparam logic [31:0] FP32_NEGATIVE_ZERO = 32'h8000_0000;

endpackage
