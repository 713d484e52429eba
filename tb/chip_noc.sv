`timescale 1ns/1ps

module chip_noc
  import row_model_pkg::*;
  import row_tb_pkg::*;
(
  input  logic         clock,
  input  logic         reset_n,
  input  logic         core_reset_n,

  output logic         rx_tvalid,
  input  logic         rx_tready,
  output logic [255:0] rx_tdata,
  output logic [35:0]  rx_tuser,

  input  logic         tx_tvalid,
  output logic         tx_tready,
  input  logic [255:0] tx_tdata,
  input  logic [35:0]  tx_tuser
);

  flit_t beat[$];
  flit_t flit;
  logic [31:0] filler;
  realtime core_reset_time;
  bit presenting;

  initial begin
    rx_tvalid = 1'b0;
    rx_tdata = '0;
    rx_tuser = '0;
    tx_tready = 1'b0;
    core_reset_time = -100.0;
    presenting = 0;
  end

  function automatic logic [17:0] slot_control(flit_t slot_flit);
    return {1'b1, slot_flit.vc, slot_flit.head};
  endfunction

  // a core reset alone closes the port within 3.7 ns, and beats taken before that may be discarded
  always @(negedge core_reset_n) begin
    core_reset_time = $realtime;
    #3.75;
    if (rx_tready === 1'b1 && reset_n)
      bench_error($sformatf("cycle %0d noc_rx: tready still high 3.75 ns after core_rst_n fell", cycle));
  end

  // ingress toward the row; a beat is held from the cycle it is presented until it is accepted
  always @(posedge clock) begin
    if (rx_tvalid && rx_tready && reset_n) begin
      noc_beats_in++;
      for (int slot = 0; slot < 2; slot++)
        if (load_counting && rx_tuser[18 * slot + 17])
          load_in[ENDPOINT_NOC][rx_tuser[18 * slot + 16]]++;
      foreach (beat[slot])
        present(ENDPOINT_NOC, beat[slot], core_in_reset || $realtime - core_reset_time < 3.75);
      beat.delete();
      presenting = 0;
      rx_tvalid <= 1'b0;
    end

    if (!reset_n) begin
      rx_tvalid <= 1'b0;
    end else if (presenting) begin
      rx_tvalid <= 1'b1;
    end else if (random.chance(noc_valid_percent)) begin
      if (noc_queue.size() > 0) begin
        beat.push_back(noc_queue.pop_front());
        if (noc_queue.size() > 0 && random.chance(noc_pair_percent))
          beat.push_back(noc_queue.pop_front());
      end
      if (beat.size() > 0 || random.chance(noc_empty_percent)) begin
        presenting = 1;
        rx_tvalid <= 1'b1;
        rx_tdata <= {random.payload(), random.payload()};
        filler = random.word();
        rx_tuser <= {1'b0, filler[16:0], 1'b0, filler[31:15]};
        if (beat.size() > 0) begin
          rx_tdata[127:0] <= beat[0].data;
          rx_tuser[17:0] <= slot_control(beat[0]);
        end
        if (beat.size() > 1) begin
          rx_tdata[255:128] <= beat[1].data;
          rx_tuser[35:18] <= slot_control(beat[1]);
        end
      end
    end
  end

  // egress from the row
  always @(posedge clock) begin
    if (tx_tvalid && tx_tready && reset_n) begin
      noc_beats_out++;
      if (tx_tuser[17] && tx_tuser[35])
        noc_pairs_out++;
      for (int slot = 0; slot < 2; slot++) begin
        if (tx_tuser[18 * slot + 17]) begin
          if (load_counting)
            load_out[ENDPOINT_NOC][tx_tuser[18 * slot + 16]]++;
          flit = {tx_tuser[18 * slot + 16], tx_tuser[18 * slot +: 16], tx_tdata[128 * slot +: 128]};
          if (trace)
            $display("cycle %0d: noc_tx slot %0d: %s", cycle, slot, flit_text(flit));
          board.observe(ENDPOINT_NOC, flit, cycle);
        end
      end
    end
    tx_tready <= reset_n && random.chance(noc_ready_percent);
  end

endmodule
