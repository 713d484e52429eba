package row_tb_pkg;

  import row_model_pkg::*;

  // xorshift, so that both simulators draw the same stimulus from a seed
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      void'(next());
      void'(next());
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % longint'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [31:0] word();
      return 32'(next() >> 16);
    endfunction

    function logic [127:0] payload();
      return {word(), word(), word(), word()};
    endfunction

    // exponents within two of each other, so that every bit of every operand reaches the sum
    function logic [31:0] close_word();
      logic [31:0] value;
      value = word();
      value[30:23] = 8'(126 + below(3));
      return value;
    endfunction

    function logic [127:0] close_payload();
      return {close_word(), close_word(), close_word(), close_word()};
    endfunction
  endclass

  class scoreboard;
    packet_t pending[][$];

    function new();
      pending = new[ENDPOINTS];
      log_cycle = new[ENDPOINTS];
      log_source = new[ENDPOINTS];
      matched = 0;
      lost = 0;
      discarded = 0;
      errors = 0;
      forward_latency = 0;
      reduce_latency = 0;
      clear_counts();
    endfunction
    int matched;
    int lost;
    int discarded;
    int errors;
    int delivered_at[ENDPOINTS];
    int delivered_on[ENDPOINTS][2];
    int delivered_from[ENDPOINTS][2 * ENDPOINTS];
    int reduced_at[ENDPOINTS];
    longint forward_latency;
    longint reduce_latency;

    // arrival order per output, kept while logging
    bit logging;
    longint log_cycle[][$];
    int log_source[][$];

    // flits seen while holding are judged once the test has given the model its inputs
    bit holding;
    int held_endpoint[$];
    flit_t held_flit[$];
    longint held_cycle[$];

    function void report_error(string text);
      errors++;
      if (errors <= 40)
        $error("scoreboard: %s", text);
    endfunction

    function void expect_packet(int endpoint, packet_t packet);
      pending[endpoint].push_back(packet);
    endfunction

    function int find(int endpoint, flit_t flit);
      for (int index = 0; index < pending[endpoint].size(); index++)
        if (pending[endpoint][index].flit == flit)
          return index;
      return -1;
    endfunction

    static function string endpoint_name(int endpoint);
      if (endpoint == ENDPOINT_NOC)
        return "noc_tx";
      if (endpoint < 8)
        return $sformatf("north%0d_tx", endpoint);
      return $sformatf("south%0d_tx", endpoint - 8);
    endfunction

    // a flit seen at a row output
    function void observe(int endpoint, flit_t flit, longint cycle);
      int index;
      packet_t packet;
      if (holding) begin
        held_endpoint.push_back(endpoint);
        held_flit.push_back(flit);
        held_cycle.push_back(cycle);
        return;
      end
      index = find(endpoint, flit);

      // a reply that matches a read but not its value
      if (index < 0 && flit.head == REPLY_HEAD) begin
        for (int other = 0; other < pending[endpoint].size() && index < 0; other++)
          if (pending[endpoint][other].flit.head == REPLY_HEAD && pending[endpoint][other].flit.data[127:32] == flit.data[127:32])
            index = other;
        if (index >= 0) begin
          report_error($sformatf("cycle %0d %s: register %03h of block %0d reads %08h, expected %08h", cycle,
                                 endpoint_name(endpoint), flit.data[40:32], flit.data[51:48], flit.data[31:0],
                                 pending[endpoint][index].flit.data[31:0]));
          pending[endpoint].delete(index);
          return;
        end
      end

      if (index < 0) begin
        report_error($sformatf("cycle %0d %s: unexpected flit %s", cycle, endpoint_name(endpoint), flit_text(flit)));
        if (errors <= 3)
          for (int other = 0; other < pending[endpoint].size() && other < 4; other++)
            $display("  expected there: %s", flit_text(pending[endpoint][other].flit));
        return;
      end
      packet = pending[endpoint][index];

      // earlier flits of the same source must have left first, unless a reset may have lost them
      for (int earlier = index - 1; earlier >= 0; earlier--) begin
        if (pending[endpoint][earlier].source == packet.source) begin
          if (pending[endpoint][earlier].optional) begin
            pending[endpoint].delete(earlier);
            index--;
            lost++;
          end else begin
            report_error($sformatf("cycle %0d %s: flit %s overtakes %s of the same source",
                                   cycle, endpoint_name(endpoint), flit_text(flit),
                                   flit_text(pending[endpoint][earlier].flit)));
          end
        end
      end
      pending[endpoint].delete(index);
      matched++;
      if (logging) begin
        log_cycle[endpoint].push_back(cycle);
        log_source[endpoint].push_back(packet.source);
      end
      delivered_at[endpoint]++;
      delivered_on[endpoint][flit.vc]++;
      if (packet.source < 2 * ENDPOINTS)
        delivered_from[endpoint][packet.source]++;
      if (packet.reduced) begin
        reduced_at[endpoint]++;
        if (cycle - packet.cycle > reduce_latency)
          reduce_latency = cycle - packet.cycle;
      end else if (packet.source < 1000) begin
        if (cycle - packet.cycle > forward_latency)
          forward_latency = cycle - packet.cycle;
      end
    endfunction

    // a flit that reached a neighbor while the neighbor was in reset
    function void discard(int endpoint, flit_t flit, longint cycle);
      int index;
      index = find(endpoint, flit);
      if (index < 0) begin
        report_error($sformatf("cycle %0d %s: unexpected flit %s, sent into a reset",
                               cycle, endpoint_name(endpoint), flit_text(flit)));
        return;
      end
      pending[endpoint].delete(index);
      lost++;
      discarded++;
    endfunction

    function void make_optional(int endpoint);
      for (int index = 0; index < pending[endpoint].size(); index++)
        pending[endpoint][index].optional = 1;
    endfunction

    function void make_all_optional();
      for (int endpoint = 0; endpoint < ENDPOINTS; endpoint++)
        make_optional(endpoint);
    endfunction

    // every pending flit that came in through a given row input
    function void make_source_optional(int endpoint);
      for (int output_endpoint = 0; output_endpoint < ENDPOINTS; output_endpoint++)
        for (int index = 0; index < pending[output_endpoint].size(); index++)
          if (pending[output_endpoint][index].source / 2 == endpoint)
            pending[output_endpoint][index].optional = 1;
    endfunction

    function int outstanding();
      int count;
      count = 0;
      for (int endpoint = 0; endpoint < ENDPOINTS; endpoint++)
        for (int index = 0; index < pending[endpoint].size(); index++)
          if (!pending[endpoint][index].optional)
            count++;
      return count;
    endfunction

    function void forget_optional();
      for (int endpoint = 0; endpoint < ENDPOINTS; endpoint++)
        for (int index = pending[endpoint].size() - 1; index >= 0; index--)
          if (pending[endpoint][index].optional) begin
            pending[endpoint].delete(index);
            lost++;
          end
    endfunction

    function void report_missing();
      int shown;
      shown = 0;
      for (int endpoint = 0; endpoint < ENDPOINTS; endpoint++)
        for (int index = 0; index < pending[endpoint].size(); index++)
          if (!pending[endpoint][index].optional) begin
            shown++;
            if (shown <= 20)
              report_error($sformatf("%s: missing flit %s (presented in cycle %0d)", endpoint_name(endpoint),
                                     flit_text(pending[endpoint][index].flit), pending[endpoint][index].cycle));
            else
              errors++;
          end
    endfunction

    function void release_held();
      holding = 0;
      for (int index = 0; index < held_flit.size(); index++)
        observe(held_endpoint[index], held_flit[index], held_cycle[index]);
      held_endpoint.delete();
      held_flit.delete();
      held_cycle.delete();
    endfunction

    // a held output flit of a given head on a given endpoint
    function bit held_output(int endpoint, logic [15:0] head);
      for (int index = 0; index < held_flit.size(); index++)
        if (held_endpoint[index] == endpoint && held_flit[index].head == head)
          return 1;
      return 0;
    endfunction

    function void clear_counts();
      for (int endpoint = 0; endpoint < ENDPOINTS; endpoint++) begin
        delivered_at[endpoint] = 0;
        delivered_on[endpoint][0] = 0;
        delivered_on[endpoint][1] = 0;
        for (int source = 0; source < 2 * ENDPOINTS; source++)
          delivered_from[endpoint][source] = 0;
        reduced_at[endpoint] = 0;
      end
    endfunction
  endclass

  // bench state shared by the neighbor models, the NoC model and the tests
  row_model model;
  scoreboard board;
  random_source random;
  longint cycle;
  int bench_errors;

  // stimulus per row input and channel, in a dynamic array for the reason given in the model
  flit_t send_queue[][$];
  flit_t noc_queue[$];

  // neighbor settings
  bit neighbor_reset[16];
  int send_percent[16];
  int send_period[16][2];
  int accept_percent[16];
  int grant_period[16];
  int grant_phase[16];
  int accept_period[16];
  int credit_bound[16][2];
  int held_credits[16][2];
  int receive_occupancy[16][2];
  int flits_sent[16];

  // NoC settings
  int noc_valid_percent;
  int noc_pair_percent;
  int noc_empty_percent;
  int noc_ready_percent;
  int noc_beats_in;
  int noc_beats_out;
  int noc_pairs_out;

  // flits at the row's pins while the virus load is counted, per endpoint and channel
  bit load_counting;
  int load_out[ENDPOINTS][2];
  int load_in[ENDPOINTS][2];

  // a flit is ignored by the model while the row's core is in reset
  bit core_in_reset;
  bit trace;

  function void bench_error(string text);
    bench_errors++;
    $error("%s", text);
  endfunction

  function void bench_init(longint unsigned seed);
    model = new();
    board = new();
    random = new(seed);
    send_queue = new[2 * ENDPOINTS];
    noc_queue.delete();
    bench_errors = 0;
    core_in_reset = 0;
    trace = 0;
    for (int endpoint = 0; endpoint < 16; endpoint++) begin
      neighbor_reset[endpoint] = 1;
      send_percent[endpoint] = 100;
      send_period[endpoint][0] = 1;
      send_period[endpoint][1] = 1;
      accept_percent[endpoint] = 100;
      grant_period[endpoint] = 1;
      grant_phase[endpoint] = 0;
      accept_period[endpoint] = 1;
      credit_bound[endpoint][0] = DEPTH;
      credit_bound[endpoint][1] = DEPTH;
      held_credits[endpoint][0] = 0;
      held_credits[endpoint][1] = 0;
      flits_sent[endpoint] = 0;
    end
    noc_beats_in = 0;
    noc_beats_out = 0;
    noc_pairs_out = 0;
    noc_valid_percent = 100;
    noc_pair_percent = 100;
    noc_empty_percent = 0;
    noc_ready_percent = 100;
    load_counting = 0;
    load_clear();
  endfunction

  function void load_clear();
    for (int endpoint = 0; endpoint < ENDPOINTS; endpoint++)
      for (int channel = 0; channel < 2; channel++) begin
        load_out[endpoint][channel] = 0;
        load_in[endpoint][channel] = 0;
      end
  endfunction

  // inputs taken by the row while the scoreboard holds, in the order they were taken
  int held_input_endpoint[$];
  packet_t held_input[$];

  function automatic int occupancy_of(int endpoint, int channel);
    return receive_occupancy[endpoint][channel];
  endfunction

  function void take_deliveries();
    for (int endpoint = 0; endpoint < ENDPOINTS; endpoint++) begin
      for (int index = 0; index < model.delivered[endpoint].size(); index++) begin
        if (trace)
          $display("cycle %0d: expect at %s: %s", cycle, scoreboard::endpoint_name(endpoint),
                   flit_text(model.delivered[endpoint][index].flit));
        board.expect_packet(endpoint, model.delivered[endpoint][index]);
      end
      model.delivered[endpoint].delete();
    end
  endfunction

  // a flit taken by the row at one of its inputs
  function void present(int endpoint, flit_t flit, bit optional);
    packet_t packet;
    packet.flit = flit;
    packet.source = 2 * endpoint + flit.vc;
    packet.optional = optional;
    packet.reduced = 0;
    packet.cycle = cycle;
    if (board.holding) begin
      held_input_endpoint.push_back(endpoint);
      held_input.push_back(packet);
      return;
    end
    model.inject(endpoint, packet);
    take_deliveries();
  endfunction

  function void hold_begin();
    board.holding = 1;
    held_input_endpoint.delete();
    held_input.delete();
  endfunction

  // the held input at index first reaches the model ahead of the others, then the held outputs are judged
  function void hold_end(int first);
    if (first >= 0) begin
      model.inject(held_input_endpoint[first], held_input[first]);
      take_deliveries();
    end
    for (int index = 0; index < held_input.size(); index++) begin
      if (index != first) begin
        model.inject(held_input_endpoint[index], held_input[index]);
        take_deliveries();
      end
    end
    held_input_endpoint.delete();
    held_input.delete();
    board.release_held();
  endfunction

  function int held_input_index(int endpoint, logic [15:0] head);
    for (int index = 0; index < held_input.size(); index++)
      if (held_input_endpoint[index] == endpoint && held_input[index].flit.head == head)
        return index;
    return -1;
  endfunction

  function int queued();
    int count;
    count = noc_queue.size();
    for (int endpoint = 0; endpoint < ENDPOINTS; endpoint++)
      count += send_queue[2 * endpoint + 0].size() + send_queue[2 * endpoint + 1].size();
    return count;
  endfunction

  // headers
  function automatic logic [15:0] mask_head(logic [7:0] columns, bit north, bit south, bit noc, logic [2:0] tag = 0);
    return {2'b00, tag, noc, south, north, columns};
  endfunction

  function automatic logic [15:0] range_head(int first, int last, bit north, bit south, bit noc, logic [1:0] tag = 0);
    return {2'b01, 3'b000, noc, south, north, tag, 3'(last), 3'(first)};
  endfunction

  function automatic logic [15:0] group_head(int group, logic [7:0] tag = 0);
    return {2'b10, tag, 6'(group)};
  endfunction

  function automatic logic [15:0] config_head(int target, bit read, int address);
    return {2'b11, 4'(target), read, 9'(address)};
  endfunction

  function automatic logic [10:0] entry_value(logic [3:0] fork_mask, logic [3:0] expected, int parent, bit root);
    return {root, 2'(parent), expected, fork_mask};
  endfunction

endpackage
