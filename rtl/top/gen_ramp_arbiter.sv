// ---------------------------------------------------------------------------
// gen_ramp_arbiter.sv
// Bank conflict arbitration, beat completion and return credit
// ---------------------------------------------------------------------------
module gen_ramp_arbiter #(
  parameter  int BANK_W   = 4,
  localparam int REQUESTS = 8
) (
  input  logic                             paint_clk,
  input  logic                             rst_n,
  input  logic                             sram_block,
  input  logic                             head_full,
  input  logic                             head_load,
  input  logic [3:0]                       head_valid,
  input  logic [REQUESTS-1:0][BANK_W-1:0]  req_bank,
  input  logic [REQUESTS-1:0][5:0]         req_word,
  input  logic                             acc_take,
  input  logic                             acc_read,
  input  logic [BANK_W-1:0]                acc_bank,
  input  logic                             back_now,
  input  logic                             back_next,
  input  logic                             back_plan,
  output logic [REQUESTS-1:0]              read_first,
  output logic [REQUESTS-1:0]              served,
  output logic                             pop,
  output logic [3:0]                       slice_rsp_valid,
  output logic                             rsp_pending,
  output logic                             beat_capture,
  output logic                             beat_served
);

  logic [REQUESTS-1:0] done_mask;
  logic [REQUESTS-1:0] pending;
  logic [REQUESTS-1:0] first;
  logic [REQUESTS-1:0] hit;
  logic [REQUESTS-1:0] acc_blocked;
  logic                issue_ok;
  logic                held_after_now;
  logic                held_after_next;
  logic                rsp_full;
  logic                issued;
  logic                landing;
  logic [3:0]          issued_lanes;
  logic [3:0]          landing_lanes;

  // ---------------------------------------------------------------------------
  // Pending requests of the head beat
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int i = 0; i < REQUESTS; i++) begin
      pending[i] = head_full & head_valid[i / 2] & ~done_mask[i];
    end
  end

  // ---------------------------------------------------------------------------
  // Bank arbitration
  // ---------------------------------------------------------------------------
  // The lowest pending request of a bank names the word the bank reads. Every
  // pending request for that same word is served by the same read.
  always_comb begin
    for (int i = 0; i < REQUESTS; i++) begin
      first[i] = pending[i];
      for (int j = 0; j < REQUESTS; j++) begin
        if (j < i && pending[j] && req_bank[j] == req_bank[i]) begin
          first[i] = 1'b0;
        end
      end
    end
    for (int i = 0; i < REQUESTS; i++) begin
      hit[i] = pending[i];
      for (int j = 0; j < REQUESTS; j++) begin
        if (j < i && first[j] && req_bank[j] == req_bank[i] && req_word[j] != req_word[i]) begin
          hit[i] = 1'b0;
        end
      end
    end
  end

  // access takes its bank ahead of the beat
  always_comb begin
    for (int i = 0; i < REQUESTS; i++) begin
      acc_blocked[i] = (acc_take & (acc_bank == req_bank[i])) | (acc_read & (i == 0));
    end
  end

  // ---------------------------------------------------------------------------
  // Return credit
  // ---------------------------------------------------------------------------
  // Data read at edge t reaches the port register at t+2. The beat held there,
  // and the beats landing at t and t+1, must be taken by the slices by t+2.
  // The back enables of edges t, t+1 and t+2 are already fixed, so the check
  // is exact and no read is issued whose data could not be held.
  assign held_after_now  = rsp_full & ~back_now;
  assign held_after_next = (held_after_now | landing) & ~back_next;
  assign issue_ok        = ~sram_block & (~(held_after_next | issued) | back_plan);

  assign read_first = first & {REQUESTS{issue_ok}};
  assign served     = hit & ~acc_blocked & {REQUESTS{issue_ok}};
  assign pop        = head_full & ~|(pending & ~served);

  // ---------------------------------------------------------------------------
  // Beat state
  // ---------------------------------------------------------------------------
  always_ff @(posedge paint_clk or negedge rst_n) begin
    if (!rst_n) begin
      done_mask       <= '0;
      issued          <= 1'b0;
      issued_lanes    <= '0;
      landing         <= 1'b0;
      landing_lanes   <= '0;
      rsp_full        <= 1'b0;
      slice_rsp_valid <= '0;
    end else begin
      if (head_load) begin
        done_mask <= '0;
      end else begin
        done_mask <= done_mask | served;
      end
      issued  <= pop;
      landing <= issued;
      if (pop) begin
        issued_lanes <= head_valid;
      end
      if (issued) begin
        landing_lanes <= issued_lanes;
      end
      if (landing) begin
        rsp_full        <= 1'b1;
        slice_rsp_valid <= landing_lanes;
      end else if (back_now) begin
        rsp_full        <= 1'b0;
        slice_rsp_valid <= '0;
      end

      // port register overrun
      assert (!(landing && rsp_full && !back_now));
    end
  end

  assign beat_capture = rsp_full & back_now;
  assign rsp_pending  = rsp_full | issued | landing;
  assign beat_served  = issued;

endmodule
