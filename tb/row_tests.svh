  // signed zeros, subnormals, normal extremes, infinities, NaNs and ties
  int unsigned special_words[] = '{
    32'h0000_0000, 32'h8000_0000, 32'h0000_0001, 32'h807F_FFFF, 32'h0040_0000,
    32'h0080_0000, 32'h8080_0000, 32'h0080_0001, 32'h8080_0001, 32'h00FF_FFFF,
    32'h7F7F_FFFF, 32'hFF7F_FFFF, 32'h7F00_0000, 32'h7F80_0000, 32'hFF80_0000,
    32'h7FC0_0000, 32'h7F80_0001, 32'hFFC0_0001, 32'h7FFF_FFFF, 32'h3F80_0000,
    32'hBF80_0000, 32'h3F80_0001, 32'h3380_0000, 32'h3380_0001, 32'hB380_0000,
    32'h3400_0000, 32'h4B80_0000, 32'h4B7F_FFFF, 32'hCB80_0000, 32'h3F00_0000,
    32'h3EFF_FFFF, 32'hC000_0000
  };

  row_model probe = new();

  task automatic run_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic case_begin(string name);
    $display("cycle %0d: case %s", cycle, name);
  endtask

  function automatic void queue_flit(int endpoint, flit_t flit);
    if (endpoint == ENDPOINT_NOC)
      noc_queue.push_back(flit);
    else
      send_queue[2 * endpoint + flit.vc].push_back(flit);
  endfunction

  function automatic flit_t make_flit(bit vc, logic [15:0] head, logic [127:0] data);
    flit_t flit;
    flit.vc = vc;
    flit.head = head;
    flit.data = data;
    return flit;
  endfunction

  function automatic void config_write(int target, int address, logic [31:0] value);
    noc_queue.push_back(make_flit(1'b0, config_head(target, 0, address), {random.word(), random.word(), random.word(), value}));
  endfunction

  function automatic void config_read(int target, int address);
    noc_queue.push_back(make_flit(1'b0, config_head(target, 1, address), random.payload()));
  endfunction

  function automatic void set_entry(int block, int group, logic [3:0] fork_mask, logic [3:0] expected, int parent, bit root);
    config_write(block, REG_GROUP + group, 32'(entry_value(fork_mask, expected, parent, root)));
  endfunction

  function automatic logic [127:0] special_payload(int percent);
    logic [127:0] data;
    data = random.close_payload();
    for (int word = 0; word < 4; word++)
      if (random.chance(percent))
        data[32 * word +: 32] = special_words[random.below(special_words.size())];
    return data;
  endfunction

  // c close to -(a + b) in every word, so that the second adder cancels a random number of leading bits
  function automatic logic [127:0] cancelling_payload(logic [127:0] a, logic [127:0] b);
    logic [127:0] c;
    logic [31:0] sum;
    for (int word = 0; word < 4; word++) begin
      sum = fp32_add(a[32 * word +: 32], b[32 * word +: 32]);
      c[32 * word +: 32] = {~sum[31], sum[30:0]} ^ (random.word() & ((32'd1 << random.below(24)) - 1));
    end
    return c;
  endfunction

  task automatic wait_row_up(int timeout);
    int waited;
    waited = 0;
    while (row_up != 16'hFFFF || noc_rx_tready !== 1'b1) begin
      run_cycles(1);
      waited++;
      if (waited > timeout) begin
        bench_error($sformatf("cycle %0d: the row is not up %0d cycles after reset (up %04h, tready %b)",
                              cycle, timeout, row_up, noc_rx_tready));
        return;
      end
    end
  endtask

  // idle means nothing queued, nothing expected and nothing delivered for a while
  task automatic wait_idle(string label, int timeout = 2000);
    int waited;
    int quiet;
    int matched;
    waited = 0;
    quiet = 0;
    matched = board.matched;
    while (quiet < 24) begin
      run_cycles(1);
      waited++;
      if (queued() == 0 && board.outstanding() == 0 && board.matched == matched)
        quiet++;
      else
        quiet = 0;
      matched = board.matched;
      if (waited > timeout) begin
        bench_error($sformatf("cycle %0d: %s hangs: %0d flits still queued, %0d expected at the outputs",
                              cycle, label, queued(), board.outstanding()));
        board.report_missing();
        board.make_all_optional();
        board.forget_optional();
        return;
      end
    end
    board.forget_optional();
  endtask

  // replies come back behind every write on their paths
  task automatic config_fence(string label);
    config_read(0, REG_IDENTITY);
    config_read(7, REG_IDENTITY);
    config_read(CENTER, REG_IDENTITY);
    wait_idle(label);
  endtask

  task automatic check_counters(string label);
    for (int block = 0; block < BLOCKS; block++)
      for (int counter = 0; counter < ERRORS; counter++)
        config_read(block, REG_ERROR + counter);
    wait_idle({label, " counters"});
  endtask

  task automatic clear_counters();
    for (int block = 0; block < BLOCKS; block++)
      for (int counter = 0; counter < ERRORS; counter++)
        config_write(block, REG_ERROR + counter, 0);
  endtask

  task automatic set_rates(int send, int accept);
    for (int endpoint = 0; endpoint < 16; endpoint++) begin
      send_percent[endpoint] = send;
      accept_percent[endpoint] = accept;
    end
  endtask

  task automatic random_rates();
    for (int endpoint = 0; endpoint < 16; endpoint++) begin
      send_percent[endpoint] = 30 + random.below(71);
      accept_percent[endpoint] = 20 + random.below(81);
    end
    noc_valid_percent = 30 + random.below(71);
    noc_ready_percent = 20 + random.below(81);
    noc_pair_percent = random.below(101);
  endtask

  // the neighbors of even endpoints leave reset before the row and the others after it
  task automatic start_row(int core_length = 40, real noc_length = 30.0);
    core_rst_n = 1'b0;
    noc_rst_n = 1'b0;
    core_in_reset = 1;
    for (int endpoint = 0; endpoint < 16; endpoint += 2)
      neighbor_reset[endpoint] = 0;
    fork
      begin
        run_cycles(core_length);
        core_rst_n = 1'b1;
        core_in_reset = 0;
      end
      begin
        #(noc_length);
        noc_rst_n = 1'b1;
      end
    join
    run_cycles(6);
    for (int endpoint = 1; endpoint < 16; endpoint += 2)
      neighbor_reset[endpoint] = 0;
    wait_row_up(200);
  endtask

  task automatic core_reset_pulse(int length);
    core_rst_n = 1'b0;
    core_in_reset = 1;
    model.reset();
    board.make_all_optional();
    run_cycles(length);
    core_rst_n = 1'b1;
    core_in_reset = 0;
  endtask

  task automatic noc_reset_pulse(real length);
    noc_rst_n = 1'b0;
    board.make_optional(ENDPOINT_NOC);
    board.make_source_optional(ENDPOINT_NOC);
    #(length);
    noc_rst_n = 1'b1;
  endtask

  // the NoC port reopens at most 14 ns after a reset ends and 4 noc_clk cycles later
  task automatic check_reopen(realtime released);
    while (noc_rx_tready !== 1'b1 && $realtime - released < 100.0)
      @(posedge noc_clk);
    if ($realtime - released > 18.05)
      bench_error($sformatf("cycle %0d: noc_rx_tready rises %0.2f ns after the reset ends", cycle, $realtime - released));
  endtask

  task automatic finish_run();
    wait_idle("end of run");
    check_counters("end of run");
    board.report_missing();
    $display("matched %0d flits, %0d lost in resets, %0d NoC beats in, %0d out (%0d with two flits)",
             board.matched, board.lost, noc_beats_in, noc_beats_out, noc_pairs_out);
    if (bench_errors == 0 && board.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d bench errors, %0d scoreboard errors", bench_errors, board.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // with clean set, only flits that reach an output without counting an error
  function automatic void random_column_traffic(int count, int noc_percent, bit clean = 0);
    logic [15:0] head;
    int endpoint;
    int queued_flits;
    packet_t packet;
    int errors;
    queued_flits = 0;
    while (queued_flits < count) begin
      endpoint = random.chance(noc_percent) ? ENDPOINT_NOC : random.below(16);
      if (random.chance(50)) begin
        head = mask_head(random.chance(40) ? 8'(1 << random.below(8)) : 8'(random.word()),
                         random.chance(60), random.chance(60), random.chance(30), 3'(random.word()));
      end else begin
        head = range_head(random.below(8), random.below(8), random.chance(60), random.chance(60),
                          random.chance(30), 2'(random.word()));
      end

      errors = 0;
      if (clean) begin
        probe.reset();
        packet.flit = make_flit(1'b0, head, '0);
        probe.inject(endpoint, packet);
        for (int block = 0; block < BLOCKS; block++)
          for (int counter = 0; counter < ERRORS; counter++)
            errors += probe.error_count[block][counter];
        for (int output_endpoint = 0; output_endpoint < ENDPOINTS; output_endpoint++)
          probe.delivered[output_endpoint].delete();
      end

      if (errors == 0) begin
        queue_flit(endpoint, make_flit(1'b0, head, random.payload()));
        queued_flits++;
      end
    end
  endfunction

  // rate over a window, as a percentage, rounded
  function automatic int percent(int count, int window, int full_per_cycle_x4);
    return (count * 400 + window * full_per_cycle_x4 / 2) / (window * full_per_cycle_x4);
  endfunction

  // all-reduce rooted at the center: every tile joins its engine, its memory tile and its outer
  // neighbor, and the result comes back on every branch and to the NoC
  task automatic configure_center_reduction(int group, bit noc_branch);
    for (int tile = 0; tile < 8; tile++) begin
      logic [3:0] outer;
      outer = '0;
      if (tile != 0 && tile != 7)
        outer[(tile <= 3) ? WEST : EAST] = 1'b1;
      set_entry(tile, group, outer | 4'b1100, outer | 4'b1100, (tile <= 3) ? EAST : WEST, 1'b0);
    end
    set_entry(CENTER, group, 4'b0111, noc_branch ? 4'b0111 : 4'b0011, 0, 1'b1);
  endtask

  // runs

  task automatic test_routing();
    logic [15:0] head;
    int endpoint;
    int group;
    int toward;
    watchdog_cycles = 9000;
    start_row();

    case_begin("column mask and column range routing");
    random_rates();
    random_column_traffic(900, 10);
    wait_idle("column routing");

    case_begin("group forwarding with forks toward the end links");
    set_rates(100, 100);
    noc_valid_percent = 100;
    noc_ready_percent = 100;
    for (int block = 0; block < BLOCKS; block++)
      for (group = 0; group < 12; group++)
        set_entry(block, group, 4'(random.word()), 4'b0000, random.below(4), 1'b0);
    set_entry(0, 12, 4'b1111, 4'b0000, 0, 1'b0);
    set_entry(7, 12, 4'b1111, 4'b0000, 1, 1'b0);
    for (int tile = 1; tile < 7; tile++)
      set_entry(tile, 12, 4'b1111, 4'b0000, 0, 1'b0);
    set_entry(CENTER, 12, 4'b0111, 4'b0000, 0, 1'b0);
    config_fence("group tables");
    random_rates();
    for (int index = 0; index < 700; index++) begin
      endpoint = random.chance(10) ? ENDPOINT_NOC : random.below(16);
      group = random.below(13);
      queue_flit(endpoint, make_flit(1'b0, group_head(group, 8'(random.word())), random.payload()));
    end
    wait_idle("group forwarding");

    case_begin("drop rules");
    set_entry(2, 20, 4'b1000, 4'b0100, 0, 1'b1);
    set_entry(0, 21, 4'b0000, 4'b0000, WEST, 1'b0);
    set_entry(7, 22, 4'b0000, 4'b0100, EAST, 1'b0);
    set_entry(0, 23, 4'b0001, 4'b0100, 0, 1'b1);
    set_entry(7, 24, 4'b1010, 4'b0100, 0, 1'b1);
    set_entry(5, 25, 4'b0000, 4'b0000, SOUTH, 1'b0);
    config_fence("drop tables");
    for (int index = 0; index < 40; index++) begin
      endpoint = random.chance(15) ? ENDPOINT_NOC : random.below(16);
      head = 16'(random.word());
      if (head[15:14] == 2'b10)
        head[15:14] = 2'b00;
      if (endpoint == ENDPOINT_NOC && head[15:14] == 2'b11)
        head[15:14] = 2'b01;
      queue_flit(endpoint, make_flit(1'b1, head, random.payload()));
      endpoint = random.below(16);
      queue_flit(endpoint, make_flit(1'b0, config_head(random.below(16), random.chance(50), random.below(512)),
                                     random.payload()));
    end
    for (int index = 0; index < 12; index++) begin
      queue_flit(10, make_flit(1'b1, group_head(20, 8'(index)), random.payload()));
      queue_flit(2, make_flit(1'b1, group_head(20, 8'(index)), random.payload()));
      queue_flit(0, make_flit(1'b1, group_head(21, 8'(index)), random.payload()));
      queue_flit(7, make_flit(1'b1, group_head(22, 8'(index)), random.payload()));
      queue_flit(0, make_flit(1'b1, group_head(23, 8'(index)), random.payload()));
      queue_flit(7, make_flit(1'b1, group_head(24, 8'(index)), random.payload()));
      queue_flit(5, make_flit(1'b1, group_head(25, 8'(index)), random.payload()));
      queue_flit(13, make_flit(1'b1, group_head(25, 8'(index)), random.payload()));
    end
    wait_idle("drop rules");

    case_begin("reduction flits on the engine and memory-tile ports of every tile outside their group");
    for (int tile = 0; tile < 8; tile++)
      set_entry(tile, 19, 4'b0000, (tile == 0) ? 4'b0010 : 4'b0001, 0, 1'b1);
    config_fence("unexpected branch tables");
    for (int tile = 0; tile < 8; tile++) begin
      queue_flit(tile, make_flit(1'b1, group_head(19, 8'(tile)), random.payload()));
      queue_flit(8 + tile, make_flit(1'b1, group_head(19, 8'(tile)), random.payload()));
    end
    wait_idle("unexpected branches");
    check_counters("drop rules");

    case_begin("both channels of the engine and memory-tile inputs of every tile into one link");
    for (int phase = 0; phase < 4; phase++) begin
      for (int tile = phase % 2; tile < 8; tile += 2) begin
        toward = (phase < 2) ? tile - 1 : tile + 1;
        if (toward < 0 || toward > 7)
          continue;
        set_entry(tile, 54, 4'b0000, 4'b0000, (phase < 2) ? WEST : EAST, 1'b0);
        set_entry(tile, 55, 4'b0000, 4'b0000, (phase < 2) ? WEST : EAST, 1'b0);
        set_entry(toward, 54, 4'b0000, 4'b0000, NORTH, 1'b0);
        set_entry(toward, 55, 4'b0000, 4'b0000, SOUTH, 1'b0);
      end
      set_entry(CENTER, 54, 4'b0000, 4'b0000, (phase < 2) ? WEST : EAST, 1'b0);
      set_entry(CENTER, 55, 4'b0000, 4'b0000, (phase < 2) ? WEST : EAST, 1'b0);
      config_fence("link tables");
      for (int index = 0; index < 40; index++)
        for (int tile = phase % 2; tile < 8; tile += 2) begin
          toward = (phase < 2) ? tile - 1 : tile + 1;
          if (toward < 0 || toward > 7)
            continue;
          queue_flit(tile, make_flit(1'b0, mask_head(8'(1 << toward), 1, 0, 0, 3'(index)), random.payload()));
          queue_flit(tile, make_flit(1'b1, group_head(55, 8'(index)), random.payload()));
          queue_flit(8 + tile, make_flit(1'b0, mask_head(8'(1 << toward), 0, 1, 0, 3'(index)), random.payload()));
          queue_flit(8 + tile, make_flit(1'b1, group_head(54, 8'(index)), random.payload()));
        end
      wait_idle("streams into one link", 3000);
    end

    if (seed != 1)
      return;

    case_begin("every group entry written and read back");
    for (group = 0; group < GROUPS; group++)
      config_write(15, REG_GROUP + group, 32'(entry_value(4'(group), 4'(group * 5) & 4'b0111, group % 3, group[0])));
    for (group = 0; group < GROUPS; group++)
      for (int block = 0; block < BLOCKS; block++)
        config_read(block, REG_GROUP + group);
    wait_idle("every entry", 4000);
  endtask

  task automatic test_reduction();
    watchdog_cycles = 9000;
    start_row();

    case_begin("arithmetic corner cases at every tile");
    for (int tile = 0; tile < 8; tile++)
      set_entry(tile, 30 + tile, 4'b1111, 4'b1100, 0, 1'b1);
    config_fence("tile roots");
    random_rates();
    for (int round = 0; round < 80; round++)
      for (int tile = 0; tile < 8; tile++) begin
        queue_flit(tile, make_flit(1'b1, group_head(30 + tile, 8'(round)), special_payload(90)));
        queue_flit(8 + tile, make_flit(1'b1, group_head(30 + tile, 8'(round)), special_payload(90)));
      end
    wait_idle("tile roots");

    case_begin("three-branch joins, pass-through and a center root with the NoC");
    set_entry(0, 40, 4'b1100, 4'b1100, EAST, 1'b0);
    set_entry(1, 40, 4'b1101, 4'b1101, EAST, 1'b0);
    set_entry(2, 40, 4'b0001, 4'b0000, EAST, 1'b0);
    set_entry(3, 40, 4'b1101, 4'b0101, EAST, 1'b0);
    set_entry(4, 40, 4'b0100, 4'b0000, WEST, 1'b0);
    set_entry(CENTER, 40, 4'b0111, 4'b0111, 0, 1'b1);
    set_entry(5, 41, 4'b0100, 4'b1000, 0, 1'b1);
    set_entry(6, 42, 4'b1000, 4'b0100, EAST, 1'b0);
    set_entry(7, 42, 4'b1000, 4'b0001, 0, 1'b1);
    config_fence("trees");
    random_rates();
    for (int round = 0; round < 40; round++) begin
      queue_flit(0, make_flit(1'b1, group_head(40, 8'(round)), special_payload(60)));
      queue_flit(8, make_flit(1'b1, group_head(40, 8'(round)), special_payload(60)));
      queue_flit(1, make_flit(1'b1, group_head(40, 8'(round)), special_payload(60)));
      queue_flit(9, make_flit(1'b1, group_head(40, 8'(round)), special_payload(60)));
      queue_flit(3, make_flit(1'b1, group_head(40, 8'(round)), special_payload(60)));
      queue_flit(4, make_flit(1'b1, group_head(40, 8'(round)), special_payload(60)));
      queue_flit(ENDPOINT_NOC, make_flit(1'b1, group_head(40, 8'(round)), special_payload(60)));
      queue_flit(13, make_flit(1'b1, group_head(41, 8'(round)), special_payload(80)));
      queue_flit(6, make_flit(1'b1, group_head(42, 8'(round)), special_payload(80)));
    end
    wait_idle("trees");

    // the targeted cases below are split between the two seeds of this run to keep it short
    if (seed == 1)
      tile_join_cases();
    else
      center_join_cases();
  endtask

  task automatic tile_join_cases();
    case_begin("tile joins whose memory-tile operand cancels most of the sum of the other two");
    cancelling_joins();

    case_begin("joins queued behind each other on the east port of every tile");
    for (int tile = 0; tile < 7; tile++) begin
      set_entry(tile + 1, 20 + tile, 4'b0000, 4'b0000, WEST, 1'b0);
      set_entry(tile, 20 + tile, 4'b0100, 4'b1010, 0, 1'b1);
    end
    set_entry(CENTER, 23, 4'b0000, 4'b0000, WEST, 1'b0);
    config_fence("east join tables");
    set_rates(100, 100);
    for (int tile = 0; tile < 7; tile++)
      send_percent[8 + tile] = 20;
    for (int round = 0; round < 24; round++)
      for (int tile = 0; tile < 7; tile++) begin
        queue_flit(tile + 1, make_flit(1'b1, group_head(20 + tile, 8'(round)), special_payload(10)));
        queue_flit(8 + tile, make_flit(1'b1, group_head(20 + tile, 8'(round)), special_payload(10)));
      end
    wait_idle("east joins", 3000);
    set_rates(100, 100);

    case_begin("joins queued behind each other on the west port of every tile");
    for (int tile = 1; tile < 8; tile++) begin
      set_entry(tile - 1, 10 + tile, 4'b0000, 4'b0000, EAST, 1'b0);
      set_entry(tile, 10 + tile, 4'b0100, 4'b1001, 0, 1'b1);
    end
    set_entry(CENTER, 14, 4'b0000, 4'b0000, EAST, 1'b0);
    config_fence("west join tables");
    for (int tile = 1; tile < 8; tile++)
      send_percent[8 + tile] = 20;
    for (int round = 0; round < 24; round++)
      for (int tile = 1; tile < 8; tile++) begin
        queue_flit(tile - 1, make_flit(1'b1, group_head(10 + tile, 8'(round)), special_payload(10)));
        queue_flit(8 + tile, make_flit(1'b1, group_head(10 + tile, 8'(round)), special_payload(10)));
      end
    wait_idle("west joins", 3000);
    set_rates(100, 100);

    case_begin("busy bit with a waiting flit in each buffer entry of each port");
    set_entry(0, 33, 4'b0000, 4'b0000, EAST, 1'b0);
    set_entry(1, 33, 4'b0100, 4'b0101, 0, 1'b1);
    set_entry(2, 34, 4'b0000, 4'b0000, WEST, 1'b0);
    set_entry(1, 34, 4'b1000, 4'b1010, 0, 1'b1);
    config_fence("busy tables");
    for (int round = 0; round < 2 * DEPTH; round++) begin
      if (round < DEPTH) begin
        queue_flit(0, make_flit(1'b1, group_head(33, 8'(round)), random.payload()));
        queue_flit(2, make_flit(1'b1, group_head(34, 8'(round)), random.payload()));
      end else begin
        queue_flit(1, make_flit(1'b1, group_head(33, 8'(round)), random.payload()));
        queue_flit(9, make_flit(1'b1, group_head(34, 8'(round)), random.payload()));
      end
      run_cycles(20);
      config_read(1, REG_GROUP + 33);
      config_read(1, REG_GROUP + 34);
      run_cycles(50);
      if (round < DEPTH) begin
        queue_flit(1, make_flit(1'b1, group_head(33, 8'(round)), random.payload()));
        queue_flit(9, make_flit(1'b1, group_head(34, 8'(round)), random.payload()));
      end else begin
        queue_flit(0, make_flit(1'b1, group_head(33, 8'(round)), random.payload()));
        queue_flit(2, make_flit(1'b1, group_head(34, 8'(round)), random.payload()));
      end
      wait_idle("busy in each entry");
    end

    case_begin("forward flits through a port while a reduction head waits there");
    set_entry(4, 29, 4'b0100, 4'b1100, 0, 1'b1);
    config_fence("waiting head table");
    for (int round = 0; round < 2; round++) begin
      queue_flit((round == 0) ? 4 : 12, make_flit(1'b1, group_head(29, 8'(round)), random.payload()));
      run_cycles(20);
      for (int index = 0; index < 20; index++) begin
        if (round == 0)
          queue_flit(4, make_flit(1'b0, mask_head(8'h10, 0, 1, 0, 3'(index)), random.payload()));
        else
          queue_flit(12, make_flit(1'b0, mask_head(8'h10, 1, 0, 0, 3'(index)), random.payload()));
      end
      run_cycles(60);
      queue_flit((round == 0) ? 12 : 4, make_flit(1'b1, group_head(29, 8'(round)), random.payload()));
      wait_idle("head behind forward flits");
    end
  endtask

  // three-branch joins whose third operand cancels most of the first two, at every tile
  task automatic cancelling_joins();
    logic [127:0] a;
    logic [127:0] b;
    for (int phase = 0; phase < 2; phase++) begin
      for (int tile = phase; tile < 8; tile += 2) begin
        set_entry(tile, 58, 4'b0100, (phase == 0) ? 4'b1110 : 4'b1101, 0, 1'b1);
        if (phase == 0)
          set_entry(tile + 1, 58, 4'b0000, 4'b0000, WEST, 1'b0);
        else
          set_entry(tile - 1, 58, 4'b0000, 4'b0000, EAST, 1'b0);
      end
      config_fence("cancelling tables");
      for (int round = 0; round < 16; round++)
        for (int tile = phase; tile < 8; tile += 2) begin
          a = random.close_payload();
          b = random.close_payload();
          queue_flit((phase == 0) ? tile + 1 : tile - 1, make_flit(1'b1, group_head(58, 8'(round)), a));
          queue_flit(tile, make_flit(1'b1, group_head(58, 8'(round)), b));
          queue_flit(8 + tile, make_flit(1'b1, group_head(58, 8'(round)), cancelling_payload(a, b)));
        end
      wait_idle("cancelling joins");
    end
  endtask

  task automatic center_join_cases();
    logic [127:0] a;
    logic [127:0] b;

    case_begin("center joins whose NoC operand cancels most of the sum of the other two");
    set_entry(3, 60, 4'b0000, 4'b0000, EAST, 1'b0);
    set_entry(4, 60, 4'b0000, 4'b0000, WEST, 1'b0);
    set_entry(CENTER, 60, 4'b0100, 4'b0111, 0, 1'b1);
    config_fence("center cancelling table");
    for (int round = 0; round < 24; round++) begin
      a = random.close_payload();
      b = random.close_payload();
      queue_flit(3, make_flit(1'b1, group_head(60, 8'(round)), a));
      queue_flit(4, make_flit(1'b1, group_head(60, 8'(round)), b));
      queue_flit(ENDPOINT_NOC, make_flit(1'b1, group_head(60, 8'(round)), cancelling_payload(a, b)));
    end
    wait_idle("center cancelling joins");

    case_begin("center joins queued on its west port, sums to the NoC on the reduction channel");
    set_entry(3, 35, 4'b0000, 4'b0000, EAST, 1'b0);
    set_entry(4, 35, 4'b0000, 4'b0000, WEST, 1'b0);
    set_entry(CENTER, 35, 4'b0000, 4'b0011, NOC, 1'b0);
    config_fence("center join table");
    send_percent[4] = 20;
    noc_ready_percent = 30;
    for (int round = 0; round < 40; round++) begin
      queue_flit(3, make_flit(1'b1, group_head(35, 8'(round)), special_payload(30)));
      queue_flit(4, make_flit(1'b1, group_head(35, 8'(round)), special_payload(30)));
    end
    wait_idle("center queued joins");
    send_percent[4] = 100;
    noc_ready_percent = 100;

    case_begin("center sums held in the result slots by a slow NoC");
    set_entry(3, 42, 4'b0000, 4'b0000, EAST, 1'b0);
    set_entry(4, 42, 4'b0000, 4'b0000, WEST, 1'b0);
    set_entry(CENTER, 42, 4'b0100, 4'b0011, 0, 1'b1);
    config_fence("center slot table");
    noc_ready_percent = 8;
    for (int round = 0; round < 48; round++) begin
      queue_flit(3, make_flit(1'b1, group_head(42, 8'(round)), special_payload(20)));
      queue_flit(4, make_flit(1'b1, group_head(42, 8'(round)), special_payload(20)));
    end
    wait_idle("center slots", 4000);
    noc_ready_percent = 100;

    case_begin("busy bit with a waiting flit in each buffer entry of the center");
    set_entry(3, 36, 4'b0000, 4'b0000, EAST, 1'b0);
    set_entry(4, 37, 4'b0000, 4'b0000, WEST, 1'b0);
    set_entry(CENTER, 36, 4'b0100, 4'b0101, 0, 1'b1);
    set_entry(CENTER, 37, 4'b0100, 4'b0110, 0, 1'b1);
    config_fence("center busy tables");
    for (int round = 0; round < 2 * DEPTH; round++) begin
      if (round < DEPTH) begin
        queue_flit(3, make_flit(1'b1, group_head(36, 8'(round)), random.payload()));
        queue_flit(4, make_flit(1'b1, group_head(37, 8'(round)), random.payload()));
      end else begin
        queue_flit(ENDPOINT_NOC, make_flit(1'b1, group_head(36, 8'(round)), random.payload()));
        queue_flit(ENDPOINT_NOC, make_flit(1'b1, group_head(37, 8'(round)), random.payload()));
      end
      run_cycles(30);
      config_read(CENTER, REG_GROUP + 36);
      config_read(CENTER, REG_GROUP + 37);
      run_cycles(50);
      if (round < DEPTH) begin
        queue_flit(ENDPOINT_NOC, make_flit(1'b1, group_head(36, 8'(round)), random.payload()));
        queue_flit(ENDPOINT_NOC, make_flit(1'b1, group_head(37, 8'(round)), random.payload()));
      end else begin
        queue_flit(3, make_flit(1'b1, group_head(36, 8'(round)), random.payload()));
        run_cycles(30);
        queue_flit(4, make_flit(1'b1, group_head(37, 8'(round)), random.payload()));
      end
      wait_idle("busy in each center entry");
    end
  endtask

  task automatic test_config();
    watchdog_cycles = 20000;
    start_row();

    case_begin("identity, read-back and reply format");
    for (int block = 0; block < BLOCKS; block++) begin
      config_read(block, REG_IDENTITY);
      set_entry(block, 5, 4'(random.word()), 4'b0101, random.below(3), random.chance(50));
      config_read(block, REG_GROUP + 5);
      for (int address = REG_CREDIT_LIMIT; address < REG_CREDIT_LIMIT + 8; address++)
        config_read(block, address);
    end
    wait_idle("identity");

    case_begin("writes out of range and unlisted registers");
    for (int block = 0; block < BLOCKS; block++) begin
      config_write(block, REG_CREDIT_LIMIT + 1, 0);
      config_write(block, REG_CREDIT_LIMIT + 2, DEPTH + 1);
      config_write(block, REG_CREDIT_LIMIT + 3, 15);
      config_write(block, REG_CREDIT_LIMIT, 32'h0000_0018);
      config_write(block, REG_CREDIT_LIMIT + 1, 1);
      config_read(block, REG_CREDIT_LIMIT);
      config_read(block, REG_CREDIT_LIMIT + 1);
      config_read(block, REG_CREDIT_LIMIT + 2);
      config_write(block, REG_CREDIT_LIMIT + 1, DEPTH);
      config_write(block, REG_GROUP + 6, 32'(entry_value(4'b0011, 4'b1111, 0, 0)));
      config_read(block, REG_GROUP + 6);
      config_read(block, REG_ERROR + 6);
      config_read(block, 'h0C8);
      config_read(block, 'h1FF);
      config_write(block, 'h100, 1);
    end
    config_read(15, REG_IDENTITY);
    config_read(9, REG_IDENTITY);
    config_write(12, REG_ERROR, 0);
    config_write(CENTER, REG_CREDIT_LIMIT + 4, 4);
    config_read(CENTER, REG_CREDIT_LIMIT + 4);
    wait_idle("bounds");
    check_counters("bounds");
    clear_counters();
    check_counters("cleared");

    case_begin("broadcast write");
    config_write(15, REG_GROUP + 9, 32'(entry_value(4'b0110, 4'b0000, 1, 1'b0)));
    for (int block = 0; block < BLOCKS; block++)
      config_read(block, REG_GROUP + 9);
    wait_idle("broadcast");

    case_begin("credit limit at its bounds on north2");
    send_percent[2] = 0;
    run_cycles(40);
    if (held_credits[2][0] != DEPTH)
      bench_error($sformatf("cycle %0d: north2 holds %0d credits with the row idle, not D", cycle, held_credits[2][0]));
    config_write(2, REG_CREDIT_LIMIT + 2 * NORTH, 1);
    config_fence("limit 1");
    for (int index = 0; index < DEPTH; index++)
      queue_flit(2, make_flit(1'b0, mask_head(8'b0000_0100, 0, 1, 0), random.payload()));
    send_percent[2] = 100;
    wait_idle("limit 1 traffic");
    send_percent[2] = 0;
    credit_bound[2][0] = 1;
    queue_flit(2, make_flit(1'b0, mask_head(8'b0000_0100, 0, 1, 0), random.payload()));
    run_cycles(40);
    if (held_credits[2][0] != 1)
      bench_error($sformatf("cycle %0d: north2 holds %0d credits under a limit of 1", cycle, held_credits[2][0]));
    send_percent[2] = 100;
    for (int index = 0; index < 20; index++)
      queue_flit(2, make_flit(1'b0, mask_head(8'b0000_0100, 0, 1, 0), random.payload()));
    wait_idle("limit 1 stream");
    credit_bound[2][0] = DEPTH;
    config_write(2, REG_CREDIT_LIMIT + 2 * NORTH, DEPTH);
    config_fence("limit D");
    send_percent[2] = 0;
    run_cycles(40);
    if (held_credits[2][0] != DEPTH)
      bench_error($sformatf("cycle %0d: north2 holds %0d credits after the limit returns to D", cycle, held_credits[2][0]));
    send_percent[2] = 100;

    case_begin("table write followed by a flit on the same port");
    set_entry(CENTER, 7, 4'b0001, 4'b0000, 0, 1'b0);
    set_entry(3, 7, 4'b0001, 4'b0000, 0, 1'b0);
    for (int index = 0; index < 24; index++) begin
      set_entry(2, 7, (index % 2 == 0) ? 4'b0100 : 4'b1000, 4'b0000, 0, 1'b0);
      noc_queue.push_back(make_flit(1'b0, group_head(7, 8'(index)), random.payload()));
    end
    wait_idle("write then flit");

    case_begin("write to a busy entry, flush and rewrite");
    set_entry(1, 8, 4'b1100, 4'b1100, 0, 1'b1);
    config_fence("busy table");
    queue_flit(1, make_flit(1'b1, group_head(8, 1), random.payload()));
    run_cycles(60);
    config_read(1, REG_GROUP + 8);
    set_entry(1, 8, 4'b0100, 4'b1100, 0, 1'b1);
    config_read(1, REG_GROUP + 8);
    config_write(1, REG_FLUSH + 8, 0);
    config_read(1, REG_IDENTITY);
    config_read(1, REG_GROUP + 8);
    set_entry(1, 8, 4'b0100, 4'b1100, 0, 1'b1);
    config_read(1, REG_GROUP + 8);
    wait_idle("flush");
    queue_flit(1, make_flit(1'b1, group_head(8, 2), random.payload()));
    queue_flit(9, make_flit(1'b1, group_head(8, 2), random.payload()));
    wait_idle("join after flush");

    case_begin("two groups sharing a link");
    set_entry(6, 10, 4'b1100, 4'b1100, 0, 1'b1);
    set_entry(6, 11, 4'b1100, 4'b1100, 0, 1'b1);
    config_fence("shared tables");
    queue_flit(6, make_flit(1'b1, group_head(10, 1), random.payload()));
    run_cycles(30);
    queue_flit(14, make_flit(1'b1, group_head(11, 1), random.payload()));
    run_cycles(60);
    config_read(6, REG_GROUP + 10);
    config_read(6, REG_ERROR + MIXED_JOIN);
    set_entry(6, 10, 4'b0100, 4'b1100, 0, 1'b1);
    config_write(6, REG_FLUSH + 10, 0);
    wait_idle("shared flush");
    queue_flit(6, make_flit(1'b1, group_head(11, 2), random.payload()));
    wait_idle("shared join");
    queue_flit(6, make_flit(1'b1, group_head(10, 3), random.payload()));
    queue_flit(14, make_flit(1'b1, group_head(10, 3), random.payload()));
    wait_idle("shared rejoin");

    case_begin("rewrites of an entry in each cycle of a reduction in flight");
    set_entry(5, 13, 4'b1100, 4'b1100, 0, 1'b1);
    config_fence("rewrite table");
    for (int offset = 0; offset < 16; offset++) begin
      set_entry(5, 13, 4'b1100, 4'b1100, 0, 1'b1);
      run_cycles(offset);
      queue_flit(5, make_flit(1'b1, group_head(13, 8'(offset)), random.payload()));
      run_cycles(30);
      queue_flit(13, make_flit(1'b1, group_head(13, 8'(offset)), random.payload()));
      wait_idle("rewrite during a join");
    end
    config_write(5, REG_ERROR + CONFIG_REJECT, 0);

    case_begin("malformed entries and a root with a tied-off parent");
    set_entry(0, 12, 4'b1110, 4'b1111, WEST, 1'b0);
    set_entry(7, 12, 4'b1110, 4'b1110, EAST, 1'b0);
    set_entry(CENTER, 12, 4'b1111, 4'b1011, 3, 1'b0);
    config_read(0, REG_GROUP + 12);
    config_read(7, REG_GROUP + 12);
    config_read(CENTER, REG_GROUP + 12);
    wait_idle("malformed");

    case_begin("write to a group whose flit waits behind a pass-through flit");
    set_entry(6, 16, 4'b0000, 4'b0000, SOUTH, 1'b0);
    set_entry(6, 17, 4'b0100, 4'b1100, 0, 1'b1);
    config_fence("pass-through tables");
    accept_percent[14] = 0;
    for (int index = 0; index <= DEPTH; index++)
      queue_flit(6, make_flit(1'b1, group_head(16, 8'(index)), random.payload()));
    queue_flit(6, make_flit(1'b1, group_head(17, 1), random.payload()));
    run_cycles(60);
    if (send_queue[2 * 6 + 1].size() != 0 || occupancy_of(14, 1) != DEPTH)
      bench_error($sformatf("cycle %0d: the pass-through flits did not back up into north6", cycle));
    set_entry(6, 17, 4'b0100, 4'b0100, 0, 1'b1);
    config_read(6, REG_GROUP + 17);
    config_read(6, REG_ERROR + CONFIG_REJECT);
    run_cycles(120);
    if (occupancy_of(14, 1) != DEPTH)
      bench_error($sformatf("cycle %0d: south6 took flits while it was held", cycle));
    accept_percent[14] = 100;
    queue_flit(14, make_flit(1'b1, group_head(17, 1), random.payload()));
    wait_idle("behind a pass-through flit");

    case_begin("write in the cycle that a flit of the group is in route computation");
    test_write_against_route();

    case_begin("mixed join with either head first");
    set_entry(5, 14, 4'b0100, 4'b1100, 0, 1'b1);
    set_entry(5, 15, 4'b1000, 4'b1010, 0, 1'b1);
    set_entry(6, 15, 4'b0000, 4'b0000, WEST, 1'b0);
    config_fence("mixed tables");
    for (int order = 0; order < 2; order++) begin
      if (order == 0) begin
        queue_flit(5, make_flit(1'b1, group_head(14, 8'(order)), random.payload()));
        run_cycles(30);
        queue_flit(13, make_flit(1'b1, group_head(15, 8'(order)), random.payload()));
      end else begin
        queue_flit(13, make_flit(1'b1, group_head(15, 8'(order)), random.payload()));
        run_cycles(30);
        queue_flit(5, make_flit(1'b1, group_head(14, 8'(order)), random.payload()));
      end
      run_cycles(30);
      config_read(5, REG_ERROR + MIXED_JOIN);
      config_read(5, REG_GROUP + 14);
      config_read(5, REG_GROUP + 15);
      run_cycles(80);
      queue_flit(6, make_flit(1'b1, group_head(15, 8'(order)), random.payload()));
      run_cycles(30);
      queue_flit(13, make_flit(1'b1, group_head(14, 8'(order)), random.payload()));
      wait_idle("mixed join");
    end
  endtask

  // the write crosses the NoC bridge in a varying number of core cycles, so the flit is sent at each
  // offset from the beat and the order that the row applied is read from its outputs. the new entry
  // joins the flit alone and sends the sum south, and the old one makes it wait for south3.
  task automatic test_write_against_route();
    int beats;
    int write_index;
    int flit_index;
    int accepted;
    int rejected;
    logic [15:0] head;
    accepted = 0;
    rejected = 0;
    set_entry(3, 18, 4'b0100, 4'b1100, 0, 1'b1);
    config_fence("route table");
    for (int pass = 0; pass < 2; pass++)
      for (int offset = 4; offset < 13; offset++) begin
        head = group_head(18, 8'(20 * pass + offset));
        hold_begin();
        beats = noc_beats_in;
        set_entry(3, 18, 4'b1000, 4'b0100, 0, 1'b1);
        while (noc_beats_in == beats)
          run_cycles(1);
        run_cycles(offset);
        queue_flit(3, make_flit(1'b1, head, random.payload()));
        run_cycles(40);
        write_index = held_input_index(ENDPOINT_NOC, config_head(3, 0, REG_GROUP + 18));
        flit_index = held_input_index(3, head);
        if (write_index < 0 || flit_index < 0)
          bench_error($sformatf("cycle %0d: the write or the flit of offset %0d was not taken", cycle, offset));
        if (board.held_output(8 + 3, head)) begin
          accepted++;
          hold_end(write_index);
        end else begin
          rejected++;
          hold_end(flit_index);
        end
        queue_flit(8 + 3, make_flit(1'b1, head, random.payload()));
        config_read(3, REG_GROUP + 18);
        run_cycles(30);
        set_entry(3, 18, 4'b0100, 4'b1100, 0, 1'b1);
        wait_idle("write against a flit");
      end
    $display("writes taken before the flit %0d times, rejected %0d times", accepted, rejected);
    if (accepted == 0 || rejected == 0)
      bench_error("the offsets did not move the flit across the write");
  endtask

  task automatic test_latency();
    watchdog_cycles = 4000;
    start_row();
    for (int tile = 0; tile < 8; tile++)
      set_entry(tile, 50, 4'b1100, 4'b1100, 0, 1'b1);
    config_fence("latency tables");
    board.forward_latency = 0;
    board.reduce_latency = 0;

    case_begin("forward and reduction latency without contention");
    for (int tile = 0; tile < 8; tile++) begin
      queue_flit(tile, make_flit(1'b0, mask_head(8'(1 << tile), 0, 1, 0), random.payload()));
      wait_idle("forward north to south");
      queue_flit(8 + tile, make_flit(1'b0, mask_head(8'(1 << tile), 1, 0, 0), random.payload()));
      wait_idle("forward south to north");
      queue_flit(tile, make_flit(1'b1, group_head(50), random.payload()));
      queue_flit(8 + tile, make_flit(1'b1, group_head(50), random.payload()));
      wait_idle("reduction");
    end
    $display("FIGURE fwd_latency_cycles %0d", board.forward_latency);
    $display("FIGURE reduce_latency_cycles %0d", board.reduce_latency);
    if (board.forward_latency > 5 || board.forward_latency < 1)
      bench_error($sformatf("forward latency %0d cycles is outside 1 to 5", board.forward_latency));
    if (board.reduce_latency > 11 || board.reduce_latency < 1)
      bench_error($sformatf("reduction latency %0d cycles is outside 1 to 11", board.reduce_latency));
  endtask

  task automatic test_sustained();
    longint traffic_start;
    int window;
    int lowest_link;
    int lowest_reduce;
    int rate;
    watchdog_cycles = 9000;
    window = 300;
    lowest_link = 1000;
    lowest_reduce = 1000;
    start_row();
    traffic_start = longint'($realtime);

    case_begin("full-rate forwarding within each tile");
    config_write(2, REG_CREDIT_LIMIT + 2 * NORTH, DEPTH);
    config_fence("limit 8");
    for (int tile = 0; tile < 8; tile++)
      for (int index = 0; index < ((tile == 2) ? 1200 : 420); index++) begin
        queue_flit(tile, make_flit(1'b0, mask_head(8'(1 << tile), 0, 1, 0, 3'(index)), random.payload()));
        queue_flit(8 + tile, make_flit(1'b0, mask_head(8'(1 << tile), 1, 0, 0, 3'(index)), random.payload()));
      end
    run_cycles(60);
    board.clear_counts();
    run_cycles(window);
    for (int endpoint = 0; endpoint < 16; endpoint++) begin
      rate = percent(board.delivered_at[endpoint], window, 4);
      if (rate < lowest_link)
        lowest_link = rate;
    end
    $display("lowest output rate within the tiles: %0d%%", lowest_link);

    case_begin("credit limit of north2 written to 4 and back to 8 under load");
    config_write(2, REG_CREDIT_LIMIT + 2 * NORTH, 4);
    run_cycles(80);
    credit_bound[2][0] = 4;
    board.clear_counts();
    run_cycles(window);
    $display("south2 at %0d%% with a credit limit of 4", percent(board.delivered_at[10], window, 4));
    if (percent(board.delivered_at[10], window, 4) >= 90)
      bench_error("a credit limit of 4 does not slow north2");
    credit_bound[2][0] = DEPTH;
    config_write(2, REG_CREDIT_LIMIT + 2 * NORTH, DEPTH);
    run_cycles(80);
    board.clear_counts();
    run_cycles(window);
    rate = percent(board.delivered_at[10], window, 4);
    $display("south2 at %0d%% after the limit returns to 8", rate);
    if (rate < lowest_link)
      lowest_link = rate;
    wait_idle("local streams", 3000);

    case_begin("full-rate forwarding across the tiles");
    for (int tile = 0; tile < 7; tile++)
      for (int index = 0; index < 420; index++) begin
        queue_flit(tile, make_flit(1'b0, mask_head(8'(1 << (tile + 1)), 0, 1, 0, 3'(index)), random.payload()));
        queue_flit(9 + tile, make_flit(1'b0, mask_head(8'(1 << tile), 1, 0, 0, 3'(index)), random.payload()));
      end
    run_cycles(80);
    board.clear_counts();
    run_cycles(window);
    for (int tile = 0; tile < 7; tile++) begin
      rate = percent(board.delivered_at[9 + tile], window, 4);
      if (rate < lowest_link)
        lowest_link = rate;
      rate = percent(board.delivered_at[tile], window, 4);
      if (rate < lowest_link)
        lowest_link = rate;
    end
    wait_idle("shifted streams", 3000);

    case_begin("full-rate stream from north0 into the NoC");
    for (int index = 0; index < 420; index++)
      queue_flit(0, make_flit(1'b0, mask_head(8'h00, 0, 0, 1, 3'(index)), random.payload()));
    run_cycles(80);
    board.clear_counts();
    run_cycles(window);
    rate = percent(board.delivered_at[ENDPOINT_NOC], window, 4);
    $display("noc_tx at %0d%% of a flit per core cycle", rate);
    if (rate < lowest_link)
      lowest_link = rate;
    wait_idle("stream into the NoC", 3000);

    case_begin("full-rate reduction at every tile");
    for (int tile = 0; tile < 8; tile++)
      set_entry(tile, 50, 4'b0100, 4'b1100, 0, 1'b1);
    config_fence("tile roots");
    for (int tile = 0; tile < 8; tile++)
      for (int index = 0; index < 420; index++) begin
        queue_flit(tile, make_flit(1'b1, group_head(50, 8'(index)), random.close_payload()));
        queue_flit(8 + tile, make_flit(1'b1, group_head(50, 8'(index)), random.close_payload()));
      end
    run_cycles(80);
    board.clear_counts();
    run_cycles(window);
    for (int tile = 0; tile < 8; tile++) begin
      rate = percent(board.delivered_at[tile], window, LANES);
      if (rate < lowest_reduce)
        lowest_reduce = rate;
    end
    wait_idle("tile reductions", 3000);

    case_begin("full-rate all-reduce rooted at the center with the NoC in its fork mask");
    configure_center_reduction(51, 0);
    config_fence("center tree");
    for (int endpoint = 0; endpoint < 16; endpoint++)
      for (int index = 0; index < 420; index++)
        queue_flit(endpoint, make_flit(1'b1, group_head(51, 8'(index)), random.close_payload()));
    run_cycles(120);
    board.clear_counts();
    run_cycles(window);
    rate = percent(board.delivered_at[ENDPOINT_NOC], window, LANES);
    $display("center joins at %0d%%", rate);
    if (rate < lowest_reduce)
      lowest_reduce = rate;
    wait_idle("center reduction", 3000);
    $display("sustained traffic from %0d ns to %0d ns", traffic_start, longint'($realtime));

    $display("FIGURE reduce_rate_pct %0d", lowest_reduce);
    $display("FIGURE link_rate_pct %0d", lowest_link);
    if (lowest_link < 100 || lowest_reduce < 100)
      bench_error($sformatf("sustained rates below full: link %0d%%, reduction %0d%%", lowest_link, lowest_reduce));
  endtask

  // one rate of the virus load, a count of flits over the window or a lower bound of one
  function automatic void load_bound(string link, string basis, int count, int least, int window);
    string counted;
    string source;
    counted = "";
    source = "";
    if (basis != "") begin
      counted = "at least ";
      source = {" from ", basis};
    end
    $display("load %s: %s%0d flits in %0d cycles (%0.3f a cycle)%s, bound %0d", link, counted, count, window,
             real'(count) / window, source, least);
    if (count < least)
      bench_error($sformatf("virus load: %s carries %0d flits in %0d cycles, fewer than %0d", link, count, window, least));
  endfunction

  // a join takes every lane for 4 / LANES cycles
  function automatic void lane_bound(string block, string basis, int joins, int least_joins, int window);
    $display("load %s lanes: at least %0d joins in %0d cycles (%0.3f a cycle) from %s, each lane busy in at least %0d cycles, bound %0d",
             block, joins, window, real'(joins) / window, basis, joins * 4 / LANES, least_joins * 4 / LANES);
    if (joins < least_joins)
      bench_error($sformatf("virus load: %s lanes busy in %0d of %0d cycles, fewer than %0d", block,
                            joins * 4 / LANES, window, least_joins * 4 / LANES));
  endfunction

  // The row's pins are counted directly. The links between the blocks and the lanes are inside
  // the row, so their counts are lower bounds: a flit counted at a pin that it reaches after the
  // link or the join may have crossed it before the window, and at most the storage between the
  // two points holds such flits.
  task automatic check_virus_load(int window);
    int full;
    int reduce;
    int beat;
    int bridge;
    int inner;
    int joins[BLOCKS];
    int least_joins[BLOCKS];
    string name;
    full = window;
    reduce = window * LANES / 4;

    // the window's ends fall between noc_clk edges, so the NoC port may miss one beat
    beat = 2;

    // the ingress's input register, its FIFO of 8 beats and the beat register, two flits a beat
    bridge = 2 * (1 + 8 + 1);

    case_begin("virus load");
    for (int tile = 0; tile < 8; tile++) begin
      load_bound($sformatf("north%0d out", tile), "", load_out[tile][0] + load_out[tile][1], full, window);
      load_bound($sformatf("south%0d out", tile), "", load_out[8 + tile][0] + load_out[8 + tile][1], full, window);
      load_bound($sformatf("north%0d in", tile), "", load_in[tile][0] + load_in[tile][1], reduce, window);
      load_bound($sformatf("south%0d in", tile), "", load_in[8 + tile][0] + load_in[8 + tile][1], reduce, window);
    end
    load_bound("noc out", "", load_out[ENDPOINT_NOC][0] + load_out[ENDPOINT_NOC][1], reduce - beat, window);
    load_bound("noc in", "", load_in[ENDPOINT_NOC][0] + load_in[ENDPOINT_NOC][1], full - beat, window);

    // every partial taken at a tile's engine port holds one of its D credits until its join
    for (int tile = 0; tile < 8; tile++) begin
      joins[tile] = load_in[tile][1] - DEPTH;
      least_joins[tile] = reduce - DEPTH;
      lane_bound($sformatf("tile %0d", tile), $sformatf("north%0d partials less D", tile), joins[tile], least_joins[tile], window);
    end
    joins[CENTER] = load_in[ENDPOINT_NOC][1] - bridge - DEPTH;
    least_joins[CENTER] = reduce - beat - bridge - DEPTH;
    lane_bound("center", "NoC partials less ingress and D", joins[CENTER], least_joins[CENTER], window);

    // Every forward flit at a tile's engine output came over the link from its inner neighbor
    // and held one of that link's D credits, and every join takes one partial from the outer link.
    for (int tile = 0; tile < 8; tile++) begin
      if (tile == 3 || tile == 4)
        inner = CENTER;
      else
        inner = (tile < 4) ? tile + 1 : tile - 1;
      name = (inner == CENTER) ? "center" : $sformatf("tile %0d", inner);
      load_bound($sformatf("%s to tile %0d", name, tile), $sformatf("north%0d forward less D", tile),
                 load_out[tile][0] - DEPTH, full - DEPTH, window);
      load_bound($sformatf("tile %0d to %s", tile, name), $sformatf("%s joins less D", name),
                 joins[inner] - DEPTH, least_joins[inner] - DEPTH, window);
    end
  endtask

  // an all-reduce at the center with the NoC as a branch, and a broadcast from the NoC
  // on every forward branch of every block
  task automatic test_virus();
    int window;
    int idle_tile;
    watchdog_cycles = 6000;
    window = 1500;

    // The engine neighbor of the named tile offers a partial only every fourth cycle, half of
    // LANES/4, so the tile's lanes stand idle half the time, the work of one of its two lanes.
    if ($value$plusargs("idle_lane=%d", idle_tile)) begin
      if (idle_tile < 0 || idle_tile > 7)
        bench_error($sformatf("idle_lane=%0d names no tile", idle_tile));
      else
        send_period[idle_tile][1] = 4;
      $display("the partials of north%0d are held to one in four cycles", idle_tile);
    end
    start_row();
    configure_center_reduction(52, 1);
    for (int tile = 0; tile < 8; tile++)
      set_entry(tile, 53, (tile <= 3) ? 4'b1101 : 4'b1110, 4'b0000, 0, 1'b0);
    set_entry(CENTER, 53, 4'b0011, 4'b0000, 0, 1'b0);
    config_fence("virus tables");

    case_begin("power virus");
    for (int index = 0; index < window / 2 + 300; index++) begin
      for (int endpoint = 0; endpoint < 16; endpoint++)
        queue_flit(endpoint, make_flit(1'b1, group_head(52, 8'(index)), random.payload()));
      noc_queue.push_back(make_flit(1'b1, group_head(52, 8'(index)), random.payload()));
      noc_queue.push_back(make_flit(1'b0, group_head(53, 8'(index)), random.payload()));
    end
    run_cycles(150);
    load_clear();
    load_counting = 1;
    $display("FIGURE virus_start_ns %0d", longint'($realtime));
    run_cycles(window);
    $display("FIGURE virus_end_ns %0d", longint'($realtime));
    load_counting = 0;
    check_virus_load(window);
    wait_idle("virus", 3000);
  endtask

  task automatic test_reset();
    int lost;
    int discarded;
    int dropped;
    watchdog_cycles = 9000;
    start_row();

    case_begin("core reset alone in mid-traffic, then an access in the first cycle");
    random_rates();
    random_column_traffic(600, 15, 1);
    run_cycles(150);
    core_reset_pulse(16);
    config_read(CENTER, REG_IDENTITY);
    config_read(4, REG_IDENTITY);
    random_column_traffic(200, 15, 1);
    wait_row_up(200);
    wait_idle("after core reset");
    check_counters("after core reset");

    case_begin("NoC reset alone in mid-traffic, then an access in the first cycle");
    random_column_traffic(600, 30, 1);
    run_cycles(150);
    noc_reset_pulse(12.0);
    config_read(CENTER, REG_IDENTITY);
    random_column_traffic(100, 30, 1);
    wait_idle("after NoC reset");

    case_begin("each neighbor reset alone in mid-traffic");
    set_rates(100, 100);
    for (int endpoint = 0; endpoint < 16; endpoint += 3) begin
      random_column_traffic(250, 10, 1);
      run_cycles(40 + random.below(40));
      neighbor_reset[endpoint] = 1;
      run_cycles(10 + random.below(20));
      neighbor_reset[endpoint] = 0;
    end
    wait_idle("neighbor resets");

    case_begin("north5 and south2 down for exactly three cycles in mid-traffic");
    set_entry(5, 26, 4'b0000, 4'b0000, NORTH, 1'b0);
    set_entry(2, 26, 4'b0000, 4'b0000, SOUTH, 1'b0);
    config_fence("three-cycle tables");
    lost = board.lost;
    discarded = board.discarded;
    for (int round = 0; round < 12; round++) begin
      for (int index = 0; index < 30; index++) begin
        queue_flit(5, make_flit(1'b0, mask_head(8'h20, 0, 1, 0, 3'(index)), random.payload()));
        queue_flit(13, make_flit(1'b0, mask_head(8'h20, 1, 0, 0, 3'(index)), random.payload()));
        queue_flit(13, make_flit(1'b1, group_head(26, 8'(index)), random.payload()));
        queue_flit(2, make_flit(1'b0, mask_head(8'h04, 0, 1, 0, 3'(index)), random.payload()));
        queue_flit(10, make_flit(1'b0, mask_head(8'h04, 1, 0, 0, 3'(index)), random.payload()));
        queue_flit(2, make_flit(1'b1, group_head(26, 8'(index)), random.payload()));
      end
      run_cycles(15 + random.below(20));
      neighbor_reset[5] = 1;
      run_cycles(3);
      neighbor_reset[5] = 0;
      run_cycles(random.below(8));
      neighbor_reset[10] = 1;
      run_cycles(3);
      neighbor_reset[10] = 0;
    end
    wait_idle("three-cycle resets", 3000);
    dropped = (board.lost - lost) - (board.discarded - discarded);
    $display("%0d flits discarded by the neighbors in reset, %0d dropped by the row", board.discarded - discarded, dropped);
    if (dropped > 2 * 2 * 12)
      bench_error($sformatf("the row dropped %0d flits in 24 three-cycle resets, more than one per channel each", dropped));

    case_begin("neighbors leaving reset before and after a row reset");
    random_column_traffic(300, 10, 1);
    run_cycles(50);
    for (int endpoint = 0; endpoint < 16; endpoint++)
      neighbor_reset[endpoint] = 1;
    core_reset_pulse(20);
    for (int endpoint = 0; endpoint < 16; endpoint += 2)
      neighbor_reset[endpoint] = 0;
    run_cycles(50);
    for (int endpoint = 1; endpoint < 16; endpoint += 2)
      neighbor_reset[endpoint] = 0;
    wait_row_up(200);
    wait_idle("reset order");
  endtask

  task automatic test_reset_min();
    int beats;
    int sent;
    watchdog_cycles = 14000;

    case_begin("both resets at their minimum length from the start state");
    start_row(3, 2.04);
    random_column_traffic(100, 20, 1);
    wait_idle("first traffic");

    case_begin("each reset in each cycle of a transfer between the clocks");
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 10; offset++) begin
        beats = noc_beats_in;
        sent = flits_sent[3];
        noc_queue.push_back(make_flit(1'b0, mask_head(8'h81, 1, 1, 0), random.payload()));
        noc_queue.push_back(make_flit(1'b0, mask_head(8'h18, 1, 0, 0), random.payload()));
        queue_flit(3, make_flit(1'b0, mask_head(8'h00, 0, 0, 1), random.payload()));
        while (noc_beats_in == beats || flits_sent[3] == sent)
          run_cycles(1);
        run_cycles(offset);
        fork
          begin
            if (kind != 1)
              core_reset_pulse(3);
          end
          begin
            if (kind != 0)
              noc_reset_pulse(2.04);
          end
        join
        check_reopen($realtime);
        wait_row_up(200);
        config_read(3, REG_IDENTITY);
        queue_flit(12, make_flit(1'b0, mask_head(8'h00, 0, 0, 1), random.payload()));
        wait_idle("reset in transfer", 2000);
      end

    case_begin("each reset at every NoC clock phase under backpressure");
    noc_ready_percent = 25;
    noc_valid_percent = 60;
    for (int kind = 0; kind < 2; kind++)
      for (int phase = 0; phase < 10; phase++) begin
        random_column_traffic(60, 40, 1);
        for (int tile = 0; tile < 8; tile++)
          queue_flit(tile, make_flit(1'b0, mask_head(8'h00, 0, 0, 1), random.payload()));
        run_cycles(30);
        @(posedge noc_clk);
        #(0.1 * phase + 0.01);
        if (kind == 0)
          core_reset_pulse(3);
        else
          noc_reset_pulse(2.04);
        check_reopen($realtime);
        wait_row_up(200);
        config_read(CENTER, REG_IDENTITY);
        wait_idle("reset under backpressure", 3000);
      end
  endtask

  task automatic test_noc();
    int delivered;
    int blocked;
    int endpoint;
    int fork_tiles[4] = '{0, 2, 5, 7};
    int sink;
    int source;
    int lowest;
    watchdog_cycles = 12000;
    start_row();

    case_begin("NoC port under backpressure");
    noc_valid_percent = 35;
    noc_ready_percent = 20;
    noc_pair_percent = 50;
    noc_empty_percent = 10;
    for (int index = 0; index < 300; index++) begin
      queue_flit(ENDPOINT_NOC, make_flit(1'b0, mask_head(8'(random.word()), random.chance(70), random.chance(70), 0),
                                         random.payload()));
      queue_flit(random.below(16), make_flit(1'b0, mask_head(8'h00, 0, 0, 1, 3'(index)), random.payload()));
    end
    wait_idle("backpressure");

    case_begin("NoC port at full rate both ways");
    noc_valid_percent = 100;
    noc_ready_percent = 100;
    noc_pair_percent = 100;
    noc_empty_percent = 0;
    for (int index = 0; index < 300; index++) begin
      queue_flit(ENDPOINT_NOC, make_flit(1'b0, mask_head(8'(random.word()), 1, 1, 0), random.payload()));
      queue_flit(index % 16, make_flit(1'b0, mask_head(8'h00, 0, 0, 1, 3'(index)), random.payload()));
    end
    wait_idle("full rate");

    case_begin("streams from a tile and from the NoC into each link of the center");
    for (int index = 0; index < 200; index++) begin
      queue_flit(2, make_flit(1'b0, mask_head(8'h40, 0, 1, 0, 3'(index)), random.payload()));
      noc_queue.push_back(make_flit(1'b0, mask_head(8'h20, 1, 0, 0, 3'(index)), random.payload()));
      queue_flit(5, make_flit(1'b0, mask_head(8'h02, 0, 1, 0, 3'(index)), random.payload()));
      noc_queue.push_back(make_flit(1'b0, mask_head(8'h04, 1, 0, 0, 3'(index)), random.payload()));
    end
    wait_idle("streams into the center links");

    case_begin("forward and reduction streams meeting at every center output");
    set_entry(3, 38, 4'b0000, 4'b0000, EAST, 1'b0);
    set_entry(CENTER, 38, 4'b0000, 4'b0000, EAST, 1'b0);
    set_entry(4, 38, 4'b0000, 4'b0000, SOUTH, 1'b0);
    set_entry(4, 39, 4'b0000, 4'b0000, WEST, 1'b0);
    set_entry(CENTER, 39, 4'b0000, 4'b0000, WEST, 1'b0);
    set_entry(3, 39, 4'b0000, 4'b0000, SOUTH, 1'b0);
    set_entry(CENTER, 41, 4'b0011, 4'b0100, 0, 1'b1);
    set_entry(3, 41, 4'b1000, 4'b0000, 0, 1'b0);
    set_entry(4, 41, 4'b1000, 4'b0000, 0, 1'b0);
    config_fence("center stream tables");
    for (int index = 0; index < 150; index++) begin
      queue_flit(2, make_flit(1'b0, mask_head(8'h40, 0, 1, 0, 3'(index)), random.payload()));
      queue_flit(1, make_flit(1'b0, mask_head(8'h00, 0, 0, 1, 3'(index)), random.payload()));
      queue_flit(5, make_flit(1'b0, mask_head(8'h02, 0, 1, 0, 3'(index)), random.payload()));
      queue_flit(6, make_flit(1'b0, mask_head(8'h00, 0, 0, 1, 3'(index)), random.payload()));
      queue_flit(3, make_flit(1'b1, group_head(38, 8'(index)), random.payload()));
      queue_flit(4, make_flit(1'b1, group_head(39, 8'(index)), random.payload()));
      noc_queue.push_back(make_flit(1'b0, mask_head(8'h40, 1, 0, 0, 3'(index)), random.payload()));
      noc_queue.push_back(make_flit(1'b1, group_head(38, 8'(index)), random.payload()));
      noc_queue.push_back(make_flit(1'b1, group_head(41, 8'(index)), random.payload()));
    end
    wait_idle("streams through the center", 4000);

    case_begin("fork reservation against two unicast streams at tiles 0, 2, 5 and 7");
    foreach (fork_tiles[index]) begin
      grant_period[fork_tiles[index]] = 2;
      grant_phase[fork_tiles[index]] = 0;
      accept_period[fork_tiles[index]] = 2;
      grant_period[8 + fork_tiles[index]] = 2;
      grant_phase[8 + fork_tiles[index]] = 1;
      accept_period[8 + fork_tiles[index]] = 2;
    end
    for (int index = 0; index < 500; index++)
      foreach (fork_tiles[tile]) begin
        queue_flit(8 + fork_tiles[tile], make_flit(1'b0, mask_head(8'(1 << fork_tiles[tile]), 1, 0, 0, 3'(index)), random.payload()));
        queue_flit(fork_tiles[tile], make_flit(1'b0, mask_head(8'(1 << fork_tiles[tile]), 0, 1, 0, 3'(index)), random.payload()));
      end
    run_cycles(100);
    for (int index = 0; index < 10; index++)
      foreach (fork_tiles[tile])
        queue_flit((fork_tiles[tile] < 4) ? 1 : 6,
                   make_flit(1'b0, mask_head(8'(1 << fork_tiles[tile]), 1, 1, 0, 3'(index)), random.payload()));
    run_cycles(600);
    blocked = 0;
    for (int endpoint = 0; endpoint < 16; endpoint++)
      for (int index = 0; index < board.pending[endpoint].size(); index++)
        if (board.pending[endpoint][index].source == 2 * 1 || board.pending[endpoint][index].source == 2 * 6)
          blocked++;
    if (blocked != 0)
      bench_error($sformatf("cycle %0d: %0d fork copies from north1 and north6 still wait while the streams run", cycle, blocked));
    foreach (fork_tiles[tile])
      if (send_queue[2 * fork_tiles[tile]].size() == 0 || send_queue[2 * (8 + fork_tiles[tile])].size() == 0)
        bench_error("the streams ended before the forks were checked");
    wait_idle("fork reservation", 6000);
    for (int endpoint = 0; endpoint < 16; endpoint++) begin
      grant_period[endpoint] = 1;
      grant_phase[endpoint] = 0;
      accept_period[endpoint] = 1;
    end

    case_begin("fork reservation at the center against two unicast streams");
    grant_period[9] = 2;
    grant_phase[9] = 0;
    accept_period[9] = 2;
    grant_period[14] = 2;
    grant_phase[14] = 1;
    accept_period[14] = 2;
    for (int index = 0; index < 500; index++) begin
      queue_flit(2, make_flit(1'b0, mask_head(8'b0100_0000, 0, 1, 0, 3'(index)), random.payload()));
      queue_flit(5, make_flit(1'b0, mask_head(8'b0000_0010, 0, 1, 0, 3'(index)), random.payload()));
    end
    run_cycles(100);
    for (int index = 0; index < 10; index++)
      noc_queue.push_back(make_flit(1'b0, mask_head(8'b0100_0010, 0, 1, 0, 3'(index)), random.payload()));
    run_cycles(700);
    blocked = 0;
    for (int endpoint = 0; endpoint < 16; endpoint++)
      for (int index = 0; index < board.pending[endpoint].size(); index++)
        if (board.pending[endpoint][index].source == 2 * ENDPOINT_NOC)
          blocked++;
    if (blocked != 0)
      bench_error($sformatf("cycle %0d: %0d fork copies from the NoC still wait while the streams run", cycle, blocked));
    if (send_queue[2 * 2].size() == 0 || send_queue[2 * 5].size() == 0)
      bench_error("the streams ended before the center forks were checked");
    wait_idle("center fork reservation", 4000);
    grant_period[9] = 1;
    accept_period[9] = 1;
    grant_period[14] = 1;
    grant_phase[14] = 0;
    accept_period[14] = 1;

    case_begin("round robin among both channels of the engine or memory-tile input and the west input toward a slow port");
    for (int tile = 0; tile < 8; tile++) begin
      set_entry(tile, 30, 4'b0000, 4'b0000, NORTH, 1'b0);
      set_entry(tile, 31, 4'b0000, 4'b0000, SOUTH, 1'b0);
    end
    config_fence("share tables");
    for (int direction = 0; direction < 2; direction++) begin
      for (int tile = 0; tile < 8; tile++) begin
        sink = (direction == 0) ? tile : 8 + tile;
        source = (direction == 0) ? 8 + tile : tile;
        accept_period[sink] = 2;
        for (int index = 0; index < 100; index++) begin
          queue_flit(source, make_flit(1'b0, mask_head(8'(1 << tile), direction == 0, direction == 1, 0, 3'(index)),
                                       random.payload()));
          queue_flit(source, make_flit(1'b1, group_head(30 + direction, 8'(index)), random.payload()));
          if (tile > 0)
            queue_flit(sink - 1, make_flit(1'b0, mask_head(8'(1 << tile), direction == 0, direction == 1, 0, 3'(index)),
                                           random.payload()));
        end
      end
      run_cycles(80);
      board.clear_counts();
      run_cycles(200);
      for (int tile = 0; tile < 8; tile++) begin
        sink = (direction == 0) ? tile : 8 + tile;
        source = (direction == 0) ? 8 + tile : tile;
        lowest = board.delivered_from[sink][2 * source];
        if (board.delivered_from[sink][2 * source + 1] < lowest)
          lowest = board.delivered_from[sink][2 * source + 1];
        if (tile > 0 && board.delivered_from[sink][2 * (sink - 1)] < lowest)
          lowest = board.delivered_from[sink][2 * (sink - 1)];
        $display("%s: %0d forward, %0d reduction, %0d west of %0d", scoreboard::endpoint_name(sink),
                 board.delivered_from[sink][2 * source], board.delivered_from[sink][2 * source + 1],
                 (tile > 0) ? board.delivered_from[sink][2 * (sink - 1)] : -1, board.delivered_at[sink]);
        if (lowest < ((tile > 0) ? 10 : 30))
          bench_error($sformatf("%s gives one of its inputs only %0d of %0d flits in 200 cycles",
                                scoreboard::endpoint_name(sink), lowest, board.delivered_at[sink]));
      end
      wait_idle("input share", 4000);
      for (int endpoint = 0; endpoint < 16; endpoint++)
        accept_period[endpoint] = 1;
    end

    case_begin("reduction flits from the NoC behind the forward flits they wait on");
    set_entry(3, 60, 4'b0000, 4'b0100, EAST, 1'b0);
    set_entry(CENTER, 60, 4'b0100, 4'b0101, 0, 1'b1);
    config_fence("operand tree");
    for (int index = 0; index < 12; index++)
      noc_queue.push_back(make_flit(1'b0, mask_head(8'b0000_1000, 1, 0, 0, 3'(index)), random.payload()));
    for (int index = 0; index < 12; index++)
      noc_queue.push_back(make_flit(1'b1, group_head(60, 8'(index)), random.payload()));
    delivered = board.delivered_at[3];
    while (board.delivered_at[3] < delivered + 12)
      run_cycles(1);
    for (int index = 0; index < 12; index++)
      queue_flit(3, make_flit(1'b1, group_head(60, 8'(index)), random.payload()));
    wait_idle("operands first");

    case_begin("reduction flits from the NoC ahead of the forward flits they wait on");
    for (int index = 0; index < 40; index++)
      noc_queue.push_back(make_flit(1'b1, group_head(60, 8'(index)), random.payload()));
    for (int index = 0; index < 4; index++)
      noc_queue.push_back(make_flit(1'b0, mask_head(8'b0000_1000, 1, 0, 0, 3'(index)), random.payload()));
    delivered = board.delivered_at[3];
    run_cycles(400);
    if (board.delivered_at[3] != delivered)
      bench_error("forward flits behind waiting reduction flits were delivered, unlike the stated outcome");
    else
      $display("cycle %0d: the NoC ingress holds, as stated, until the joins complete", cycle);
    for (int index = 0; index < 40; index++)
      queue_flit(3, make_flit(1'b1, group_head(60, 8'(index)), random.payload()));
    wait_idle("operands last");
  endtask
