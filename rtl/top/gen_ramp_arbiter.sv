// ---------------------------------------------------------------------------
// gen_ramp_arbiter.sv
// Bank arbitration, bank commands and return credit
// ---------------------------------------------------------------------------
module gen_ramp_arbiter #(
  parameter  int BANK_W   = 3,
  localparam int BANKS    = 1 << BANK_W,
  localparam int REQUESTS = 8
) (
  input  logic                             paint_clk,
  input  logic                             rst_n,
  input  logic                             sram_block,
  input  logic                             head_full,
  input  logic [3:0]                       head_valid,
  input  logic [REQUESTS-1:0][BANK_W-1:0]  req_bank,
  input  logic [REQUESTS-1:0][5:0]         req_word,
  input  logic                             acc_take,
  input  logic                             acc_read,
  input  logic [BANK_W-1:0]                acc_bank,
  input  logic                             back_now,
  input  logic                             back_next,
  input  logic                             back_plan,
  output logic                             pop,
  output logic [BANKS-1:0]                 cmd_mem,
  output logic [BANKS-1:0][5:0]            cmd_address,
  output logic                             go,
  output logic [REQUESTS-1:0]              served,
  output logic [REQUESTS-1:0][BANK_W-1:0]  served_bank,
  output logic [3:0]                       slice_rsp_valid,
  output logic                             rsp_pending,
  output logic                             beat_capture,
  output logic                             beat_served
);

  logic                             accept;
  logic [REQUESTS-1:0]              done_mask;
  logic [REQUESTS-1:0]              pending;
  logic [REQUESTS-1:0]              first;
  logic [REQUESTS-1:0]              hit;
  logic [REQUESTS-1:0]              acc_blocked;
  logic [REQUESTS-1:0]              hit_now;
  logic                             complete;
  logic [BANKS-1:0]                 read_now;
  logic [BANKS-1:0][5:0]            word_now;
  logic [BANKS-1:0]                 mem_now;
  logic                             acc_clash;
  logic                             acc_wait;
  logic                             credit;
  logic                             held_after_now;
  logic                             held_after_next;
  logic                             rsp_full;
  logic                             issued;
  logic                             landing;
  logic [3:0]                       issued_lanes;
  logic [3:0]                       landing_lanes;

  // command held for the pair channels
  logic                             cmd_valid;
  logic                             cmd_pop;
  logic [3:0]                       cmd_lanes;
  logic [REQUESTS-1:0]              cmd_served;
  logic [REQUESTS-1:0][BANK_W-1:0]  cmd_bank;
  logic [BANKS-1:0]                 mem_held;
  logic [BANKS-1:0][5:0]            address_held;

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

  assign hit_now  = hit & ~acc_blocked;
  assign complete = head_full & ~|(pending & ~hit_now);
  assign pop      = accept & complete;

  // ---------------------------------------------------------------------------
  // Bank commands
  // ---------------------------------------------------------------------------
  // A bus access goes to its bank by its own repeaters, so the beat command
  // leaves that bank out.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_now[b] = 1'b0;
      word_now[b] = '0;
      for (int i = 0; i < REQUESTS; i++) begin
        if (first[i] && req_bank[i] == BANK_W'(b)) begin
          read_now[b] = 1'b1;
          word_now[b] = word_now[b] | req_word[i];
        end
      end
      mem_now[b] = read_now[b] & ~(acc_take & (acc_bank == BANK_W'(b)));
    end
  end

  // ---------------------------------------------------------------------------
  // Command register
  // ---------------------------------------------------------------------------
  // A command is taken into the pair channels' repeaters at one edge and
  // reaches the SRAM pins at the next one, if the return credit (go) allows.
  // A held command is sent again from this copy, so the repeaters load every
  // cycle and need no enable of their own.
  assign accept = ~sram_block & (~cmd_valid | credit);

  assign cmd_mem     = accept ? mem_now  : mem_held;
  assign cmd_address = accept ? word_now : address_held;

  always_ff @(posedge paint_clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid  <= 1'b0;
      cmd_pop    <= 1'b0;
      cmd_served <= '0;
      mem_held   <= '0;
      done_mask  <= '0;
    end else if (accept) begin
      cmd_valid  <= |mem_now | |hit_now;
      cmd_pop    <= complete;
      cmd_served <= hit_now;
      mem_held   <= mem_now;
      done_mask  <= complete ? '0 : done_mask | hit_now;
    end
  end

  always_ff @(posedge paint_clk) begin
    if (accept) begin
      cmd_lanes    <= head_valid;
      cmd_bank     <= req_bank;
      address_held <= word_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Return credit
  // ---------------------------------------------------------------------------
  // Data read at edge t reaches the port register at t+2. The beat held there,
  // and the beats landing at t and t+1, must be taken by the slices by t+2.
  // The back enables of edges t, t+1 and t+2 are already fixed, so the check
  // is exact and no read is issued whose data could not be held.
  //
  // A bus access taken while a command is held reaches its bank a cycle later
  // without waiting for credit. If the held command needs that bank, or the
  // lane 0 select that a bus read borrows, it waits one more cycle.
  assign acc_clash = acc_take & ~accept
                   & (mem_held[acc_bank] | (acc_read & cmd_served[0]));

  always_ff @(posedge paint_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_wait <= 1'b0;
    end else begin
      acc_wait <= acc_clash;
    end
  end

  assign held_after_now  = rsp_full & ~back_now;
  assign held_after_next = (held_after_now | landing) & ~back_next;
  assign credit          = (~(held_after_next | issued) | back_plan) & ~acc_wait;
  assign go              = ~sram_block & cmd_valid & credit;

  assign served      = cmd_served & {REQUESTS{go}};
  assign served_bank = cmd_bank;

  // ---------------------------------------------------------------------------
  // Beat state
  // ---------------------------------------------------------------------------
  always_ff @(posedge paint_clk or negedge rst_n) begin
    if (!rst_n) begin
      issued          <= 1'b0;
      issued_lanes    <= '0;
      landing         <= 1'b0;
      landing_lanes   <= '0;
      rsp_full        <= 1'b0;
      slice_rsp_valid <= '0;
    end else begin
      issued  <= go & cmd_pop;
      landing <= issued;
      if (go & cmd_pop) begin
        issued_lanes <= cmd_lanes;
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
      if (landing && rsp_full) begin
        assert (back_now);
      end
    end
  end

  assign beat_capture = rsp_full & back_now;
  assign rsp_pending  = rsp_full | issued | landing | cmd_valid;
  assign beat_served  = issued;

endmodule
