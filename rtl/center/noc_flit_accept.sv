module noc_flit_accept
  import noc_pkg::*;
#(
  parameter int ADDRESS_WIDTH = 3
) (
  input  logic                     core_clk,
  input  logic                     clear,
  input  logic                     core_up,
  output logic                     peer_up,

  input  logic                     egress_valid,
  input  logic                     egress_vc,
  input  logic                     egress_up,
  input  logic [HEAD_WIDTH-1:0]    egress_head,
  input  logic [DATA_WIDTH-1:0]    egress_data,
  output logic [1:0]               egress_credit,

  output logic [FLIT_WIDTH-1:0]    flit,
  output logic                     write_even,
  output logic                     write_odd,
  input  logic [ADDRESS_WIDTH-1:0] write_address_even,
  input  logic [ADDRESS_WIDTH-1:0] write_address_odd,
  input  logic [ADDRESS_WIDTH:0]   read_gray_even,
  input  logic [ADDRESS_WIDTH:0]   read_gray_odd
);

  localparam int BANK_DEPTH = 1 << ADDRESS_WIDTH;
  localparam int COUNT_WIDTH = ADDRESS_WIDTH + 2;

  logic                   flit_valid;
  logic                   flit_vc;
  logic                   next_bank;
  logic                   live;
  logic [BANK_DEPTH-1:0]  shadow_even;
  logic [BANK_DEPTH-1:0]  shadow_odd;
  logic [ADDRESS_WIDTH:0] seen_even;
  logic [ADDRESS_WIDTH:0] seen_odd;
  logic [ADDRESS_WIDTH:0] seen_gray_even;
  logic [ADDRESS_WIDTH:0] seen_gray_odd;
  logic [ADDRESS_WIDTH:0] seen_next_even;
  logic [ADDRESS_WIDTH:0] seen_next_odd;
  logic                   pop_even;
  logic                   pop_odd;
  logic                   popped_vc_even;
  logic                   popped_vc_odd;
  logic [1:0]             arrived;
  logic [1:0]             grant;

  // input registers, with a second copy of the channel bit for the credit logic
  always_ff @(posedge core_clk) begin
    if (clear) begin
      peer_up <= 1'b0;
      flit_valid <= 1'b0;
      flit_vc <= 1'b0;
      flit <= '0;
    end else begin
      peer_up <= egress_up;
      flit_valid <= egress_valid && egress_up;
      flit_vc <= egress_vc;
      flit <= {egress_vc, egress_head, egress_data};
    end
  end
  assign live = core_up && peer_up;

  // bank choice
  assign write_even = flit_valid && !next_bank;
  assign write_odd = flit_valid && next_bank;

  always_ff @(posedge core_clk) begin
    if (clear) begin
      next_bank <= 1'b0;
    end else if (flit_valid) begin
      next_bank <= !next_bank;
    end
  end

  // channel of every queued flit
  always_ff @(posedge core_clk) begin
    if (clear) begin
      shadow_even <= '0;
      shadow_odd <= '0;
    end else begin
      if (write_even) begin
        shadow_even[write_address_even] <= flit_vc;
      end
      if (write_odd) begin
        shadow_odd[write_address_odd] <= flit_vc;
      end
    end
  end

  // reads seen on this side, compared in gray code
  // each read pointer comes from the slower clock, so it moves at most once per core cycle
  assign pop_even = seen_gray_even != read_gray_even;
  assign pop_odd = seen_gray_odd != read_gray_odd;
  assign seen_next_even = seen_even + 1'b1;
  assign seen_next_odd = seen_odd + 1'b1;

  always_ff @(posedge core_clk) begin
    if (clear) begin
      seen_even <= '0;
      seen_gray_even <= '0;
    end else if (pop_even) begin
      seen_even <= seen_next_even;
      seen_gray_even <= seen_next_even ^ (seen_next_even >> 1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (clear) begin
      seen_odd <= '0;
      seen_gray_odd <= '0;
    end else if (pop_odd) begin
      seen_odd <= seen_next_odd;
      seen_gray_odd <= seen_next_odd ^ (seen_next_odd >> 1);
    end
  end

  // channel of the oldest flit of each bank, registered so that a read needs no lookup,
  // which is safe because the far side reads an entry only cycles after it is written
  always_ff @(posedge core_clk) begin
    if (clear) begin
      popped_vc_even <= 1'b0;
    end else if (pop_even) begin
      popped_vc_even <= shadow_even[seen_next_even[ADDRESS_WIDTH-1:0]];
    end else begin
      popped_vc_even <= shadow_even[seen_even[ADDRESS_WIDTH-1:0]];
    end
  end

  always_ff @(posedge core_clk) begin
    if (clear) begin
      popped_vc_odd <= 1'b0;
    end else if (pop_odd) begin
      popped_vc_odd <= shadow_odd[seen_next_odd[ADDRESS_WIDTH-1:0]];
    end else begin
      popped_vc_odd <= shadow_odd[seen_odd[ADDRESS_WIDTH-1:0]];
    end
  end

  // credits per channel, each channel owning one bank's worth of entries
  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    logic [1:0]             freed;
    logic                   unpaid;
    logic                   paid;
    logic [COUNT_WIDTH-1:0] queued;
    logic [COUNT_WIDTH-1:0] granted;
    logic [COUNT_WIDTH-1:0] outstanding;
    logic [COUNT_WIDTH-1:0] outstanding_next;
    logic [COUNT_WIDTH-1:0] queued_next;
    logic [2:0]             candidate_grant;
    logic [COUNT_WIDTH-1:0] candidate [3];
    logic [COUNT_WIDTH-1:0] candidate_queued [3];

    assign arrived[channel] = flit_valid && (flit_vc == 1'(channel));
    assign freed = 2'(pop_even && popped_vc_even == 1'(channel)) + 2'(pop_odd && popped_vc_odd == 1'(channel));

    // a flit sent on a credit from before the link went down finds no credit to return
    assign unpaid = arrived[channel] && granted == '0;
    assign paid = arrived[channel] && !unpaid;

    // outstanding holds queued plus granted as of the last cycle, and the reads seen now
    // arrive late, so the grant and the next count are formed for each number of reads
    for (genvar reads = 0; reads < 3; reads++) begin : g_reads
      assign candidate_grant[reads] = live && (outstanding < COUNT_WIDTH'(BANK_DEPTH + reads));
      assign candidate[reads] = outstanding + COUNT_WIDTH'(candidate_grant[reads]) + COUNT_WIDTH'(unpaid)
                                - COUNT_WIDTH'(reads);
      assign candidate_queued[reads] = queued + COUNT_WIDTH'(arrived[channel]) - COUNT_WIDTH'(reads);
    end

    always_comb begin
      case (freed)
        2'd0: begin
          grant[channel] = candidate_grant[0];
          outstanding_next = candidate[0];
          queued_next = candidate_queued[0];
        end
        2'd1: begin
          grant[channel] = candidate_grant[1];
          outstanding_next = candidate[1];
          queued_next = candidate_queued[1];
        end
        default: begin
          grant[channel] = candidate_grant[2];
          outstanding_next = candidate[2];
          queued_next = candidate_queued[2];
        end
      endcase
    end

    always_ff @(posedge core_clk) begin
      if (clear) begin
        queued <= '0;
        granted <= '0;
        outstanding <= '0;
      end else begin
        queued <= queued_next;
        if (!live) begin
          granted <= '0;
          outstanding <= queued_next;
        end else begin
          if (grant[channel] && !paid) begin
            granted <= granted + 1'b1;
          end else if (paid && !grant[channel]) begin
            granted <= granted - 1'b1;
          end
          outstanding <= outstanding_next;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (clear) begin
      egress_credit <= '0;
    end else begin
      egress_credit <= grant;
    end
  end

endmodule
