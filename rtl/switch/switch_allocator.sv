module switch_allocator #(
  parameter int REQUESTERS = 9,
  parameter int PORTS = 4,
  parameter int DEPTH = 8
) (
  input  logic                                  clock,
  input  logic                                  reset,

  input  logic [REQUESTERS-1:0]                 request_valid,
  input  logic [REQUESTERS-1:0][PORTS-1:0]      request_mask,
  input  logic [REQUESTERS-1:0]                 request_channel,
  output logic [REQUESTERS-1:0]                 grant,

  input  logic [PORTS-1:0]                      far_up,
  input  logic [PORTS-1:0][1:0]                 credit_return,

  output logic [PORTS-1:0][REQUESTERS-1:0]      crossbar_select,
  output logic [PORTS-1:0]                      crossbar_valid,
  output logic [PORTS-1:0]                      crossbar_channel
);

  logic [PORTS-1:0][1:0][DEPTH-1:0]       credit_level;
  logic [PORTS-1:0][1:0]                  credit_available;
  logic [PORTS-1:0][1:0]                  credit_taken;

  logic [REQUESTERS-1:0]                  pointer;
  logic [REQUESTERS-1:0][REQUESTERS-1:0]  priority_over;
  logic [REQUESTERS-1:0][REQUESTERS-1:0]  conflict;

  logic                                   reservation_valid;
  logic [REQUESTERS-1:0]                  reservation_holder;
  logic [PORTS-1:0]                       reservation_mask;
  logic                                   reservation_channel;
  logic [REQUESTERS-1:0]                  reservation_pointer;
  logic [REQUESTERS-1:0][REQUESTERS-1:0]  reservation_order;
  logic [3:0]                             reservation_age;
  logic [3:0]                             reservation_holdoff;
  logic                                   reservation_release;

  logic [REQUESTERS-1:0]                  branches_ready;
  logic [REQUESTERS-1:0]                  reserved_away;
  logic [REQUESTERS-1:0]                  eligible;
  logic [REQUESTERS-1:0]                  top;
  logic [REQUESTERS-1:0]                  lost;
  logic [REQUESTERS-1:0]                  stalled;
  logic [REQUESTERS-1:0]                  first_stalled;

  // credit check per branch
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      for (int channel = 0; channel < 2; channel++) begin
        credit_available[port][channel] = far_up[port] & (credit_level[port][channel][0] | credit_return[port][channel]);
      end
    end
  end

  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      branches_ready[r] = 1'b1;
      for (int port = 0; port < PORTS; port++) begin
        if (request_mask[r][port] && !credit_available[port][request_channel[r]]) begin
          branches_ready[r] = 1'b0;
        end
      end
    end
  end

  // reservation of a stalled requester
  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      reserved_away[r] = reservation_valid & ~reservation_holder[r] & (request_channel[r] == reservation_channel)
                         & (|(request_mask[r] & reservation_mask));
    end
  end

  assign eligible = request_valid & branches_ready & ~reserved_away;

  // port overlap between requesters
  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      for (int s = 0; s < REQUESTERS; s++) begin
        conflict[r][s] = |(request_mask[r] & request_mask[s]);
      end
    end
  end

  // a requester loses to any eligible requester of higher priority that shares
  // a port with it, whether or not that one is granted. a second pass that
  // would free such ports does not fit in the cycle.
  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      grant[r] = eligible[r];
      top[r] = eligible[r];
      for (int s = 0; s < REQUESTERS; s++) begin
        if (s != r && eligible[s] && priority_over[s][r]) begin
          top[r] = 1'b0;
          if (conflict[s][r]) begin
            grant[r] = 1'b0;
          end
        end
      end
    end
  end

  // credit update
  always_comb begin
    credit_taken = '0;
    for (int r = 0; r < REQUESTERS; r++) begin
      for (int port = 0; port < PORTS; port++) begin
        if (grant[r] && request_mask[r][port]) begin
          credit_taken[port][request_channel[r]] = 1'b1;
        end
      end
    end
  end

  // credits are held as a thermometer code, so that the nonzero test is one
  // flop and the update after the grant is a single shift.
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    for (genvar channel = 0; channel < 2; channel++) begin : g_channel
      always_ff @(posedge clock) begin
        if (reset || !far_up[port]) begin
          credit_level[port][channel] <= '0;
        end else if (credit_return[port][channel] && !credit_taken[port][channel]) begin
          credit_level[port][channel] <= {credit_level[port][channel][DEPTH-2:0], 1'b1};
        end else if (!credit_return[port][channel] && credit_taken[port][channel]) begin
          credit_level[port][channel] <= {1'b0, credit_level[port][channel][DEPTH-1:1]};
        end
      end
    end
  end

  // round-robin pointer
  always_ff @(posedge clock) begin
    if (reset) begin
      pointer <= REQUESTERS'(1);
    end else if (|top) begin
      pointer <= {top[REQUESTERS-2:0], top[REQUESTERS-1]};
    end
  end

  // priority_over[s][r] is high when s comes before r in the order that starts at the pointer
  always_comb begin
    for (int s = 0; s < REQUESTERS; s++) begin
      for (int r = 0; r < REQUESTERS; r++) begin
        priority_over[s][r] = 1'b0;
        for (int k = 0; k < REQUESTERS; k++) begin
          if (pointer[k]) begin
            priority_over[s][r] = ((s - k + REQUESTERS) % REQUESTERS) < ((r - k + REQUESTERS) % REQUESTERS);
          end
        end
      end
    end
  end

  // a requester without credit, or one that lost in the cycle before, can take
  // the reservation. they take it in an order of their own, which starts after
  // the last holder, because the grant pointer can keep landing on the same
  // requester and would always favour the one after it.
  always_ff @(posedge clock) begin
    if (reset) begin
      lost <= '0;
    end else begin
      lost <= request_valid & ~grant;
    end
  end

  assign stalled = request_valid & (~branches_ready | lost);

  always_comb begin
    for (int s = 0; s < REQUESTERS; s++) begin
      for (int r = 0; r < REQUESTERS; r++) begin
        reservation_order[s][r] = 1'b0;
        for (int k = 0; k < REQUESTERS; k++) begin
          if (reservation_pointer[k]) begin
            reservation_order[s][r] = ((s - k + REQUESTERS) % REQUESTERS) < ((r - k + REQUESTERS) % REQUESTERS);
          end
        end
      end
    end
  end

  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      first_stalled[r] = stalled[r];
      for (int s = 0; s < REQUESTERS; s++) begin
        if (s != r && stalled[s] && reservation_order[s][r]) begin
          first_stalled[r] = 1'b0;
        end
      end
    end
  end

  // the reservation passes on in the cycle that its holder is granted, so that
  // a requester that is merely eligible cannot take the freed credit first
  assign reservation_release = reservation_valid & (|(reservation_holder & (grant | ~request_valid)));

  // a reservation lasts 16 cycles at most and is then barred for 16, because
  // forks that hold each other's branches across blocks would otherwise wait
  // on one another for ever
  always_ff @(posedge clock) begin
    if (reset) begin
      reservation_valid <= 1'b0;
      reservation_holder <= '0;
      reservation_mask <= '0;
      reservation_channel <= 1'b0;
      reservation_pointer <= REQUESTERS'(1);
      reservation_age <= '0;
      reservation_holdoff <= '0;
    end else if (reservation_valid && !reservation_release) begin
      reservation_age <= reservation_age + 1'b1;
      if (&reservation_age) begin
        reservation_valid <= 1'b0;
        reservation_holdoff <= '1;
      end
    end else if (|reservation_holdoff) begin
      reservation_holdoff <= reservation_holdoff - 1'b1;
    end else begin
      reservation_valid <= 1'b0;
      reservation_age <= '0;
      for (int r = 0; r < REQUESTERS; r++) begin
        if (first_stalled[r]) begin
          reservation_valid <= 1'b1;
          reservation_holder <= REQUESTERS'(1) << r;
          reservation_mask <= request_mask[r];
          reservation_channel <= request_channel[r];
          reservation_pointer <= REQUESTERS'(1) << ((r + 1) % REQUESTERS);
        end
      end
    end
  end

  // crossbar select for the next stage
  always_ff @(posedge clock) begin
    for (int port = 0; port < PORTS; port++) begin
      crossbar_valid[port] <= 1'b0;
      crossbar_channel[port] <= 1'b0;
      for (int r = 0; r < REQUESTERS; r++) begin
        crossbar_select[port][r] <= grant[r] & request_mask[r][port] & ~reset;
        if (grant[r] && request_mask[r][port] && !reset) begin
          crossbar_valid[port] <= 1'b1;
          crossbar_channel[port] <= request_channel[r];
        end
      end
    end
  end

endmodule
