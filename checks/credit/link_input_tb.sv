// The credit rule of one link receiver, with the grant in the cycle of a pop
// and credit limits written at random. The locked row testbench observes
// limits only on the engine and memory-tile ports, which grant a cycle later.

module link_input_tb;

  import noc_pkg::*;

  localparam int CYCLES = 200000;

  logic               clock = 1'b0;
  logic               reset = 1'b1;
  logic               rx_valid = 1'b0;
  logic               rx_vc = 1'b0;
  logic               rx_up = 1'b0;
  logic [15:0]        rx_head = '0;
  logic [127:0]       rx_data = '0;
  logic [1:0]         rx_credit;
  logic [1:0][3:0]    credit_limit;
  logic [1:0][3:0]    occupancy;
  logic [1:0]         pop;
  logic               flit_valid;
  logic               flit_vc;
  logic [15:0]        flit_head;
  logic [127:0]       flit_data;
  logic               far_up;

  link_input u_link_input (
    .clock(clock),
    .reset(reset),
    .rx_valid(rx_valid),
    .rx_vc(rx_vc),
    .rx_up(rx_up),
    .rx_head(rx_head),
    .rx_data(rx_data),
    .rx_credit(rx_credit),
    .credit_limit(credit_limit),
    .occupancy(occupancy),
    .pop(pop),
    .flit_valid(flit_valid),
    .flit_vc(flit_vc),
    .flit_head(flit_head),
    .flit_data(flit_data),
    .far_up(far_up)
  );

  always #1 clock = ~clock;

  // buffer and sender of the far side
  int unsigned seed = 1;
  int          held [2];
  int          unused [2];
  int          limit [2];
  int          errors = 0;
  int          grants = 0;
  int          early_grants = 0;
  int          delivered [2];
  int          cycle = 0;

  function automatic int draw(int range);
    seed = seed * 1103515245 + 12345;
    return int'((seed >> 8) % range);
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    credit_limit = {4'(DEPTH), 4'(DEPTH)};
    occupancy = '0;
    pop = '0;
    for (int channel = 0; channel < 2; channel++) begin
      held[channel] = 0;
      unused[channel] = 0;
      limit[channel] = DEPTH;
      delivered[channel] = 0;
    end
    repeat (3) @(posedge clock);
    reset <= 1'b0;
    rx_up <= 1'b1;
  end

  always @(posedge clock) begin
    if (!reset) begin
      cycle++;

      // receiver view at this edge: credits granted and not used, and entries
      // held; a grant of this cycle is judged against the rule
      for (int channel = 0; channel < 2; channel++) begin
        int outstanding;
        int cap;
        outstanding = unused[channel] + occupancy[channel];
        cap = limit[channel] < DEPTH ? limit[channel] : DEPTH;
        if (u_link_input.credit_grant[channel]) begin
          grants++;
          if (pop[channel] && outstanding == cap)
            early_grants++;
          if (outstanding - int'(pop[channel]) >= cap) begin
            errors++;
            if (errors <= 5)
              $display("cycle %0d: channel %0d granted with %0d outstanding, %0d popped, limit %0d",
                       cycle, channel, outstanding, pop[channel], limit[channel]);
          end
        end
        if (occupancy[channel] > DEPTH) begin
          errors++;
          $display("cycle %0d: channel %0d holds %0d entries", cycle, channel, occupancy[channel]);
        end
      end

      // next state of the far side and the buffer
      for (int channel = 0; channel < 2; channel++) begin
        int next;
        next = occupancy[channel] - int'(pop[channel]);
        if (flit_valid && flit_vc == channel[0]) begin
          next++;
          unused[channel]--;
        end
        if (u_link_input.credit_grant[channel])
          unused[channel]++;
        occupancy[channel] <= 4'(next);
        if (rx_credit[channel])
          held[channel]++;
        if (pop[channel])
          delivered[channel]++;
      end

      // sender: one flit a cycle on a channel that holds a credit
      rx_valid <= 1'b0;
      begin
        int channel;
        channel = draw(2);
        if (held[channel] == 0)
          channel = 1 - channel;
        if (held[channel] > 0 && draw(8) != 0) begin
          held[channel]--;
          rx_valid <= 1'b1;
          rx_vc <= channel[0];
          rx_head <= 16'(cycle);
        end
      end

      // pops at random, mostly at full rate
      for (int channel = 0; channel < 2; channel++) begin
        int next;
        next = occupancy[channel] - int'(pop[channel]) + int'(flit_valid && flit_vc == channel[0]);
        pop[channel] <= next > 0 && draw(8) != 0;
      end

      // limits written at random
      if (draw(64) == 0) begin
        int channel;
        channel = draw(2);
        limit[channel] = 1 + draw(DEPTH);
        credit_limit[channel] <= 4'(limit[channel]);
      end

      if (cycle == CYCLES) begin
        $display("%0d grants, %0d of them in the cycle of a pop with the limit reached, %0d and %0d flits popped",
                 grants, early_grants, delivered[0], delivered[1]);
        if (errors == 0 && early_grants > 0)
          $display("CREDIT CHECK PASS");
        else
          $display("CREDIT CHECK FAIL: %0d errors", errors);
        $finish;
      end
    end
  end

endmodule
