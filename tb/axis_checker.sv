`timescale 1ns/1ps

module axis_checker
  import row_tb_pkg::*;
#(
  parameter string NAME = "axis"
) (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         tvalid,
  input  logic         tready,
  input  logic [255:0] tdata,
  input  logic [35:0]  tuser
);

  bit waiting;
  bit active;
  logic [255:0] held_data;
  logic [35:0] held_user;
  realtime last_edge;

  initial begin
    waiting = 0;
    active = 0;
    last_edge = -1.0;
  end

  always @(posedge clock) begin
    last_edge = $realtime;
    if (!reset_n) begin
      waiting = 0;
    end else begin
      active = 1;
      assert (!$isunknown(tvalid) && !$isunknown(tready))
      else bench_error($sformatf("cycle %0d %s: tvalid or tready is unknown", cycle, NAME));
      if (tvalid)
        assert (!$isunknown(tdata) && !$isunknown(tuser))
        else bench_error($sformatf("cycle %0d %s: unknown bits in a presented beat", cycle, NAME));
      if (waiting) begin
        assert (tvalid)
        else bench_error($sformatf("cycle %0d %s: tvalid withdrawn before tready", cycle, NAME));
        assert (tdata === held_data && tuser === held_user)
        else bench_error($sformatf("cycle %0d %s: beat changed while waiting for tready", cycle, NAME));
      end
      waiting = tvalid && !tready;
      held_data = tdata;
      held_user = tuser;
    end
  end

  // the handshake signals may change only at a clock edge, or while the interface is in reset
  always @(tready or tvalid) begin
    if (active && reset_n && $realtime != last_edge)
      bench_error($sformatf("%s: tvalid or tready changed at %0.3f ns, between clock edges", NAME, $realtime));
  end

endmodule
