  logic core_clk;
  logic noc_clk;
  logic core_rst_n;
  logic noc_rst_n;
  logic neighbors_up;

  int core_edges;
  int noc_edges;
  int release_edge;
  int reset_cycles;
  int noc_reset_cycles;
  int check_cycles;
  bit checking;
  int watched;
  int start_unknown;
  int unknown_samples;
  int first_seen[string];
  logic [1:0] last_value[string];
  int not_up;

  // clocks
  initial begin
    core_clk = 1'b0;
    forever #0.340 core_clk = ~core_clk;
  end

  initial begin
    noc_clk = 1'b0;
    #0.230;
    forever #0.500 noc_clk = ~noc_clk;
  end

  always @(posedge core_clk)
    core_edges <= core_edges + 1;

  always @(posedge noc_clk)
    noc_edges <= noc_edges + 1;

  function automatic void note(string name, logic [1:0] value);
    watched++;
    last_value[name] = value;
    if (!checking) begin
      if ($isunknown(value))
        start_unknown++;
      return;
    end
    if (!$isunknown(value))
      return;
    unknown_samples++;
    if (!first_seen.exists(name)) begin
      first_seen[name] = core_edges;
      $display("XCHECK unknown %s = %b at core cycle %0d (%0.3f ns)", name, value, core_edges, $realtime);
    end
  endfunction

  // channel bits only count while a flit is presented
  function automatic void note_channel(string name, logic vc, logic valid);
    if (valid === 1'b1)
      note(name, {1'b0, vc});
  endfunction

  // resets and the check window
  initial begin
    core_edges = 0;
    noc_edges = 0;
    release_edge = 0;
    checking = 0;
    start_unknown = 0;
    unknown_samples = 0;
    reset_cycles = 5;
    noc_reset_cycles = 4;
    check_cycles = 400;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("noc_reset_cycles=%d", noc_reset_cycles));
    void'($value$plusargs("check_cycles=%d", check_cycles));
    core_rst_n = (reset_cycles == 0);
    noc_rst_n = (noc_reset_cycles == 0);
    neighbors_up = 1'b0;
    drive_idle();

    // every control output is unknown before the first edge
    #0.100;
    watched = 0;
    sample_outputs();
    $display("XCHECK watching %0d control outputs, %0d unknown before the first clock edge", watched, start_unknown);

    // checking starts at the minimum reset lengths, 3 core_clk and 2 noc_clk cycles
    fork
      begin
        wait (core_edges >= reset_cycles);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        wait (noc_edges >= noc_reset_cycles);
        @(negedge noc_clk);
        noc_rst_n = 1'b1;
      end
      begin
        wait (core_edges >= 3 && noc_edges >= 2);
        @(negedge core_clk);
        checking = 1;
      end
    join
    release_edge = core_edges;
    $display("XCHECK resets held for %0d core_clk and %0d noc_clk edges, both released by core cycle %0d (%0.3f ns)",
             reset_cycles, noc_reset_cycles, release_edge, $realtime);

    repeat (8) @(negedge core_clk);
    neighbors_up = 1'b1;
    drive_idle();

    while (core_edges - release_edge < check_cycles)
      @(negedge core_clk);

    $display("XCHECK %0d unknown samples on %0d outputs over %0d core cycles after release",
             unknown_samples, first_seen.size(), check_cycles);

    // a block out of reset shows up, and the NoC port has opened
    not_up = 0;
    foreach (last_value[name])
      if ((name.substr(name.len() - 6, name.len() - 1) == "_tx_up" || name == "noc_rx_tready") && last_value[name] !== 2'b01) begin
        $display("XCHECK %s is %b at the end, not high", name, last_value[name]);
        not_up++;
      end
    if (start_unknown == 0) begin
      $error("the simulation did not start from unknown values, so the check proves nothing");
      $display("XCHECK FAIL");
    end else if (unknown_samples > 0) begin
      $error("%0d control outputs were unknown after the minimum reset", first_seen.size());
      $display("XCHECK FAIL");
    end else if (not_up > 0) begin
      $error("%0d outputs are not high after the reset", not_up);
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  always @(negedge core_clk)
    if (checking)
      sample_outputs();

  always @(negedge noc_clk)
    if (checking)
      sample_outputs();
