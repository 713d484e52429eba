module config_registers #(
  parameter int PORTS = 4,
  parameter int LIMIT_PORTS = 4,
  parameter int LANES = 4,
  parameter int MAX_EXPECTED = 3
) (
  input  logic                               clock,
  input  logic                               reset,

  input  logic [3:0]                         identity_column,

  input  logic                               access,
  input  logic [13:0]                        access_head,
  input  logic [10:0]                        access_data,
  input  logic [2*PORTS+2:0]                 group_entry,
  input  logic                               group_busy,

  output logic                               reply_valid,
  output logic [31:0]                        reply_value,

  output logic                               table_write,
  output logic [5:0]                         table_group,
  output logic [2*PORTS+2:0]                 table_entry,

  output logic                               flush_valid,
  output logic [5:0]                         flush_group,

  output logic [LIMIT_PORTS-1:0][1:0][3:0]   credit_limit,

  input  logic [noc_pkg::ERRORS-1:0][2:0]    error_events
);

  import noc_pkg::*;

  logic [8:0]                     address;
  logic                           read;
  logic                           target_all;
  logic                           is_group;
  logic                           is_flush;
  logic                           is_limit;
  logic                           is_error;
  logic                           is_identity;
  logic [$clog2(LIMIT_PORTS)-1:0] limit_port;
  logic                           limit_channel;
  logic [2:0]                     error_index;
  logic [PORTS-1:0]               write_fork;
  logic [PORTS-1:0]               write_expected;
  logic [1:0]                     write_parent;
  logic                           write_root;
  logic [2:0]                     expected_count;
  logic                           group_write_ok;
  logic                           limit_write_ok;
  logic                           read_ok;
  logic                           write_ok;
  logic [ERRORS-1:0][15:0]        error_count;
  logic [ERRORS-1:0][2:0]         error_increment;
  logic [ERRORS-1:0]              error_clear;
  logic [31:0]                    read_value;
  logic                           reject;
  logic                           table_select;

  // decode
  assign address = access_head[8:0];
  assign read = access_head[9];
  assign target_all = access_head[13:10] == TARGET_ALL;
  assign is_group = address[8:6] == REG_GROUP[8:6];
  assign is_flush = address[8:6] == REG_FLUSH[8:6];
  assign is_limit = (address[8:3] == REG_CREDIT_LIMIT[8:3]) && (32'(address[2:1]) < LIMIT_PORTS);
  assign is_error = (address[8:3] == REG_ERROR[8:3]) && (32'(address[2:0]) < ERRORS);
  assign is_identity = address == REG_IDENTITY[8:0];
  assign limit_port = address[1 +: $clog2(LIMIT_PORTS)];
  assign limit_channel = address[0];
  assign error_index = address[2:0];

  // group entry fields
  assign write_fork = access_data[PORTS-1:0];
  assign write_expected = access_data[4 +: PORTS];
  assign write_parent = access_data[9:8];
  assign write_root = access_data[10];

  always_comb begin
    expected_count = '0;
    for (int port = 0; port < PORTS; port++) begin
      expected_count = expected_count + 3'(write_expected[port]);
    end
  end

  assign group_write_ok = ~group_busy & (32'(expected_count) <= MAX_EXPECTED) & (32'(write_parent) < PORTS);
  assign limit_write_ok = (access_data[3:0] != 4'd0) && (access_data[3:0] <= 4'(DEPTH));

  always_comb begin
    write_ok = 1'b0;
    if (is_group) begin
      write_ok = group_write_ok;
    end else if (is_flush || is_error) begin
      write_ok = 1'b1;
    end else if (is_limit) begin
      write_ok = limit_write_ok;
    end
  end

  assign read_ok = ~target_all & (is_group | is_limit | is_error | is_identity);
  assign reject = access & (read ? ~read_ok : ~write_ok);
  assign reply_valid = access & read & read_ok;

  // read data
  always_comb begin
    read_value = '0;
    if (is_group) begin
      read_value[PORTS-1:0] = group_entry[PORTS-1:0];
      read_value[4 +: PORTS] = group_entry[PORTS +: PORTS];
      read_value[9:8] = group_entry[2*PORTS +: 2];
      read_value[10] = group_entry[2*PORTS+2];
      read_value[16] = group_busy;
    end else if (is_limit) begin
      read_value[3:0] = credit_limit[limit_port][limit_channel];
    end else if (is_error) begin
      for (int k = 0; k < ERRORS; k++) begin
        if (32'(error_index) == k) begin
          read_value[15:0] = error_count[k];
        end
      end
    end else if (is_identity) begin
      read_value[3:0] = identity_column;
      read_value[7:4] = 4'(LANES);
      read_value[11:8] = 4'(DEPTH);
    end
  end

  assign reply_value = read_value;

  // writes
  assign table_select = access & ~read & is_group;
  assign table_write = table_select & group_write_ok;
  assign table_group = address[5:0];
  assign table_entry = {write_root, write_parent, write_expected, write_fork};

  always_ff @(posedge clock) begin
    if (reset) begin
      flush_valid <= 1'b0;
      flush_group <= '0;
    end else begin
      flush_valid <= access & ~read & is_flush;
      flush_group <= address[5:0];
    end
  end

  always_ff @(posedge clock) begin
    for (int port = 0; port < LIMIT_PORTS; port++) begin
      for (int channel = 0; channel < 2; channel++) begin
        if (reset) begin
          credit_limit[port][channel] <= 4'(DEPTH);
        end else if (access && !read && is_limit && limit_write_ok && 32'(limit_port) == port && 32'(limit_channel) == channel) begin
          credit_limit[port][channel] <= access_data[3:0];
        end
      end
    end
  end

  // error counters
  always_comb begin
    for (int k = 0; k < ERRORS; k++) begin
      error_increment[k] = error_events[k];
      error_clear[k] = access & ~read & is_error & (32'(error_index) == k);
    end
    error_increment[ERROR_CONFIG_REJECT] = error_events[ERROR_CONFIG_REJECT] + 3'(reject);
  end

  for (genvar k = 0; k < ERRORS; k++) begin : g_error
    error_counter u_error_counter (
      .clock(clock),
      .reset(reset),
      .increment(error_increment[k]),
      .clear(error_clear[k]),
      .count(error_count[k])
    );
  end

endmodule
