`timescale 1ns/1ps

module link_neighbor
  import row_model_pkg::*;
  import row_tb_pkg::*;
#(
  parameter int ENDPOINT = 0
) (
  input  logic         clock,

  output logic         rx_valid,
  output logic         rx_vc,
  output logic         rx_up,
  output logic [15:0]  rx_head,
  output logic [127:0] rx_data,
  input  logic [1:0]   rx_credit,

  input  logic         tx_valid,
  input  logic         tx_vc,
  input  logic         tx_up,
  input  logic [15:0]  tx_head,
  input  logic [127:0] tx_data,
  output logic [1:0]   tx_credit
);

  string name;
  int held[2];
  longint granted[2][$];
  int occupancy[2];
  int last_channel;
  int drain_channel;
  longint reset_cycle;
  longint release_cycle;
  int core_reset_edges;
  bit in_reset;
  bit sending;
  flit_t flit;

  initial begin
    name = (ENDPOINT < 8) ? $sformatf("north%0d", ENDPOINT) : $sformatf("south%0d", ENDPOINT - 8);
    rx_valid = 1'b0;
    rx_vc = 1'b0;
    rx_up = 1'b0;
    rx_head = '0;
    rx_data = '0;
    tx_credit = '0;
    for (int channel = 0; channel < 2; channel++) begin
      held[channel] = 0;
      granted[channel].delete();
      occupancy[channel] = 0;
    end
    last_channel = 1;
    drain_channel = 0;
    in_reset = 1;
    reset_cycle = 0;
    release_cycle = -100;
    core_reset_edges = 0;
  end

  // The row's outputs are judged from cycle 4 on, once its reset has acted on every start state.
  always @(posedge clock) begin
    // the block's reset synchronizer asserts at once, so up is low from the first edge of a core reset
    core_reset_edges = core_in_reset ? core_reset_edges + 1 : 0;
    if (core_reset_edges >= 2 && tx_up && cycle > 3)
      bench_error($sformatf("cycle %0d %s: up still high in the second cycle of a core reset", cycle, name));

    // sender toward the row
    if (rx_valid) begin
      flit = {rx_vc, rx_head, rx_data};
      if (!core_in_reset)
        present(ENDPOINT, flit, 0);
      if (load_counting)
        load_in[ENDPOINT][rx_vc]++;
    end
    rx_valid <= 1'b0;

    if (neighbor_reset[ENDPOINT]) begin
      // the row drops a flit that it granted in the cycle before it saw up fall
      if (!in_reset) begin
        reset_cycle = cycle;
        board.make_optional(ENDPOINT);
      end
      in_reset = 1;
      rx_up <= 1'b0;
      held[0] = 0;
      held[1] = 0;
    end else begin
      if (in_reset)
        release_cycle = cycle;
      in_reset = 0;
      rx_up <= 1'b1;

      // the row sees up fall one cycle late and its credits take one more cycle back, so a credit
      // seen from the third cycle after the fall to the second after the rise was granted while the
      // row saw up low
      if (rx_credit != 0 && cycle > 3 && cycle >= reset_cycle + 3 && cycle <= release_cycle + 2)
        bench_error($sformatf("cycle %0d %s: credit from the row granted while it saw the neighbor down (up fell in cycle %0d, rose in cycle %0d)",
                              cycle, name, reset_cycle, release_cycle));

      if (!tx_up) begin
        if (rx_credit != 0 && cycle > 3)
          bench_error($sformatf("cycle %0d %s: credit from the row while its up is low", cycle, name));
        held[0] = 0;
        held[1] = 0;
      end else begin
        for (int channel = 0; channel < 2; channel++)
          if (rx_credit[channel])
            held[channel]++;
      end

      for (int channel = 0; channel < 2; channel++) begin
        if (held[channel] > DEPTH)
          bench_error($sformatf("cycle %0d %s: the row granted %0d credits on channel %0d, more than D",
                                cycle, name, held[channel], channel));
        if (held[channel] > credit_bound[ENDPOINT][channel])
          bench_error($sformatf("cycle %0d %s: the row granted %0d credits on channel %0d, above its limit %0d",
                                cycle, name, held[channel], channel, credit_bound[ENDPOINT][channel]));
      end

      // alternate between the channels when both can send
      if (tx_up && random.chance(send_percent[ENDPOINT])) begin
        sending = 0;
        for (int step = 1; step <= 2; step++) begin
          int channel;
          channel = (last_channel + step) % 2;
          if (!sending && send_queue[2 * ENDPOINT + channel].size() > 0 && held[channel] > 0
              && cycle % send_period[ENDPOINT][channel] == 0) begin
            flit = send_queue[2 * ENDPOINT + channel].pop_front();
            rx_valid <= 1'b1;
            rx_vc <= flit.vc;
            rx_head <= flit.head;
            rx_data <= flit.data;
            held[channel]--;
            last_channel = channel;
            flits_sent[ENDPOINT]++;
            sending = 1;
          end
        end
      end
    end
    held_credits[ENDPOINT][0] = held[0];
    held_credits[ENDPOINT][1] = held[1];

    // receiver from the row
    if (tx_valid && load_counting)
      load_out[ENDPOINT][tx_vc]++;
    if (tx_valid && cycle > 3) begin
      flit = {tx_vc, tx_head, tx_data};
      if (in_reset) begin
        if (cycle - reset_cycle > 3)
          bench_error($sformatf("cycle %0d %s: the row sends to a neighbor that is in reset", cycle, name));
        board.discard(ENDPOINT, flit, cycle);
      end else if (!tx_up) begin
        bench_error($sformatf("cycle %0d %s: flit from the row while its up is low", cycle, name));
      end else if (granted[tx_vc].size() == 0) begin
        bench_error($sformatf("cycle %0d %s: flit on channel %0d without a credit", cycle, name, tx_vc));
      end else if (cycle - granted[tx_vc][0] < 3) begin
        bench_error($sformatf("cycle %0d %s: flit on channel %0d only %0d cycles after its credit, so it was sent on an old credit",
                              cycle, name, tx_vc, cycle - granted[tx_vc][0]));
        void'(granted[tx_vc].pop_front());
      end else begin
        void'(granted[tx_vc].pop_front());
        occupancy[tx_vc]++;
        assert (occupancy[tx_vc] <= DEPTH)
        else bench_error($sformatf("cycle %0d %s: receive buffer of channel %0d overflows", cycle, name, tx_vc));
        board.observe(ENDPOINT, flit, cycle);
      end
    end

    receive_occupancy[ENDPOINT][0] = occupancy[0];
    receive_occupancy[ENDPOINT][1] = occupancy[1];

    tx_credit <= '0;
    if (in_reset) begin
      for (int channel = 0; channel < 2; channel++) begin
        granted[channel].delete();
        occupancy[channel] = 0;
      end
    end else begin
      // take at most one flit a cycle from the receive buffer
      if (cycle % accept_period[ENDPOINT] == 0 && random.chance(accept_percent[ENDPOINT])) begin
        if (occupancy[drain_channel] == 0)
          drain_channel = 1 - drain_channel;
        if (occupancy[drain_channel] > 0) begin
          occupancy[drain_channel]--;
          drain_channel = 1 - drain_channel;
        end
      end

      if (!tx_up) begin
        granted[0].delete();
        granted[1].delete();
      end else if (cycle % grant_period[ENDPOINT] == grant_phase[ENDPOINT]) begin
        for (int channel = 0; channel < 2; channel++) begin
          if (granted[channel].size() + occupancy[channel] < DEPTH) begin
            tx_credit[channel] <= 1'b1;
            granted[channel].push_back(cycle);
          end
        end
      end
    end
  end

endmodule
