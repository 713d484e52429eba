module link_input
  import noc_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset,

  input  logic                 rx_valid,
  input  logic                 rx_vc,
  input  logic                 rx_up,
  input  logic [15:0]          rx_head,
  input  logic [127:0]         rx_data,
  output logic [1:0]           rx_credit,

  input  logic [1:0][3:0]      credit_limit,
  input  logic [1:0][3:0]      occupancy,
  input  logic [1:0]           pop,

  output logic                 flit_valid,
  output logic                 flit_vc,
  output logic [15:0]          flit_head,
  output logic [127:0]         flit_data,
  output logic                 far_up
);

  logic               in_valid;
  logic [1:0][3:0]    unused_credits;
  logic [1:0]         credit_grant;

  // input register
  always_ff @(posedge clock) begin
    if (reset) begin
      in_valid <= 1'b0;
      far_up <= 1'b0;
    end else begin
      in_valid <= rx_valid;
      far_up <= rx_up;
    end
  end

  always_ff @(posedge clock) begin
    flit_vc <= rx_vc;
    flit_head <= rx_head;
    flit_data <= rx_data;
  end

  assign flit_valid = in_valid & far_up;

  // receiver credits
  // a flit in this register still counts among the unused credits, and it
  // moves to the buffer count at the next edge, so it is counted once.
  // An entry that is popped in this cycle is free for a new grant. Its data
  // is read in the next cycle, and the flit of that credit arrives several
  // cycles later. The pop comes late, so it only selects between two compares.
  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    logic taken;
    logic [4:0] outstanding;
    logic below_limit;
    logic at_limit;

    assign taken = flit_valid & (flit_vc == channel[0]);
    assign outstanding = unused_credits[channel] + occupancy[channel];
    assign below_limit = outstanding < {1'b0, credit_limit[channel]};
    assign at_limit = outstanding <= {1'b0, credit_limit[channel]};
    assign credit_grant[channel] = far_up & (pop[channel] ? at_limit : below_limit);

    always_ff @(posedge clock) begin
      if (reset || !far_up) begin
        unused_credits[channel] <= '0;
      end else if (credit_grant[channel] && !taken) begin
        unused_credits[channel] <= unused_credits[channel] + 1'b1;
      end else if (!credit_grant[channel] && taken && unused_credits[channel] != '0) begin
        unused_credits[channel] <= unused_credits[channel] - 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      rx_credit <= '0;
    end else begin
      rx_credit <= credit_grant;
    end
  end

endmodule
