// ---------------------------------------------------------------------------
// gen_ramp_xbar.sv
// Ramp crossbar: queues, banks, return path and section enables
// ---------------------------------------------------------------------------
module gen_ramp_xbar #(
  parameter int RAMP_BANKS = 16
) (
  input  logic             paint_clk,
  input  logic             rst_n,
  input  logic             sram_block,
  input  logic             scan_en,
  input  logic [3:0]       slice_req_valid,
  input  logic [3:0][9:0]  slice_req_entry0,
  input  logic [3:0][9:0]  slice_req_entry1,
  input  logic             acc_valid,
  input  logic             acc_write,
  input  logic [9:0]       acc_entry,
  input  logic [63:0]      acc_wdata,
  input  logic             deal_valid,
  input  logic             out_stop,
  output logic [3:0]       slice_rsp_valid,
  output logic [3:0][63:0] slice_rsp_data0,
  output logic [3:0][63:0] slice_rsp_data1,
  output logic             acc_done,
  output logic [63:0]      acc_rdata,
  output logic [3:0]       front_enable,
  output logic [3:0]       back_enable,
  output logic             beat_served,
  output logic             xbar_idle,
  output logic [4:0]       front_gaps
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  // Entry e of ramp r sits in bank e mod RAMP_BANKS at word
  // (256 / RAMP_BANKS) * r + e / RAMP_BANKS, so the low entry bits name the bank
  // and the next six bits the word. With 8 banks the top ramp bit is unused.
  localparam int BANK_W      = $clog2(RAMP_BANKS);
  localparam int PAIRS       = RAMP_BANKS / 2;
  localparam int KEEP_W      = BANK_W + 6;
  localparam int QUEUE_BEATS = 8;
  localparam int STORE_DEPTH = QUEUE_BEATS - 2;
  localparam int POINTER_W   = $clog2(STORE_DEPTH);
  localparam int COUNT_W     = $clog2(STORE_DEPTH + 3);

  logic                          front_now;
  logic                          front_taken;
  logic                          back_now;
  logic                          back_next;
  logic                          back_plan;
  logic                          beat_push;
  logic [1:0]                    side_taken;
  logic [1:0]                    slot_room;
  logic [1:0]                    store_empty;
  logic [1:0]                    fill_slot;
  logic [1:0][POINTER_W-1:0]     write_pointer;
  logic [1:0][POINTER_W-1:0]     read_pointer;
  logic [1:0]                    head_slot;
  logic [1:0]                    head_full;
  logic [1:0][COUNT_W-1:0]       beat_count;
  logic [3:0]                    head_valid;
  logic [3:0][KEEP_W-1:0]        head_entry0;
  logic [3:0][KEEP_W-1:0]        head_entry1;
  logic [7:0][BANK_W-1:0]        req_bank;
  logic [7:0][5:0]               req_word;
  logic                          pop;
  logic [RAMP_BANKS-1:0]         cmd_mem;
  logic [RAMP_BANKS-1:0][5:0]    cmd_address;
  logic                          go;
  logic [7:0]                    served;
  logic [7:0][BANK_W-1:0]        served_bank;
  logic                          lend;
  logic [3:0]                    lane_lend;
  logic [BANK_W-1:0]             lend_bank;
  logic                          rsp_pending;
  logic                          beat_capture;
  logic                          acc_take;
  logic                          acc_read;
  logic [3:0][63:0]              lent_data;
  logic [BANK_W-1:0]             acc_bank;
  logic [5:0]                    acc_word;
  logic [RAMP_BANKS-1:0][63:0]   bank_data;

  // ---------------------------------------------------------------------------
  // Request queues
  // ---------------------------------------------------------------------------
  // A slice request is taken in the cycle after an edge with front_enable high.
  // Each side channel keeps its own copy of the queue control, and each lane
  // forms its queue moves from its own slice's valid bit: the slices run in
  // lock step, so every lane of a beat is valid.
  assign beat_push = front_taken & |slice_req_valid;

  // lock step of the slices and of the two queue controls
  always_ff @(posedge paint_clk) begin
    if (beat_push) begin
      assert (&slice_req_valid);
    end
    if (|head_full) begin
      assert (head_full[1] == head_full[0] && beat_count[1] == beat_count[0]);
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_side
    gen_ramp_queue_ctrl #(
      .STORE_DEPTH (STORE_DEPTH)
    ) u_queue_ctrl (
      .paint_clk       (paint_clk),
      .rst_n           (rst_n),
      .front_now       (front_now),
      .in_valid        (slice_req_valid[2*s]),
      .pop             (pop),
      .front_taken     (side_taken[s]),
      .slot_room       (slot_room[s]),
      .store_empty     (store_empty[s]),
      .fill_slot       (fill_slot[s]),
      .write_pointer   (write_pointer[s]),
      .read_pointer    (read_pointer[s]),
      .head_slot       (head_slot[s]),
      .head_full       (head_full[s]),
      .beat_count      (beat_count[s])
    );
  end

  // bus reads borrow the lane 0 select
  assign lane_lend = {3'b000, lend};

  for (genvar k = 0; k < 4; k++) begin : g_lane
    gen_ramp_queue #(
      .STORE_DEPTH (STORE_DEPTH),
      .ENTRY_W     (KEEP_W)
    ) u_queue (
      .paint_clk       (paint_clk),
      .in_valid        (slice_req_valid[k]),
      .in_entry0       (slice_req_entry0[k]),
      .in_entry1       (slice_req_entry1[k]),
      .front_taken     (side_taken[k/2]),
      .slot_room       (slot_room[k/2]),
      .store_empty     (store_empty[k/2]),
      .fill_slot       (fill_slot[k/2]),
      .write_pointer   (write_pointer[k/2]),
      .read_pointer    (read_pointer[k/2]),
      .head_slot       (head_slot[k/2]),
      .head_valid      (head_valid[k]),
      .head_entry0     (head_entry0[k]),
      .head_entry1     (head_entry1[k])
    );

    assign req_bank[2*k]   = head_entry0[k][BANK_W-1:0];
    assign req_bank[2*k+1] = head_entry1[k][BANK_W-1:0];
    assign req_word[2*k]   = head_entry0[k][KEEP_W-1:BANK_W];
    assign req_word[2*k+1] = head_entry1[k][KEEP_W-1:BANK_W];

    gen_ramp_return #(
      .BANK_W (BANK_W)
    ) u_return (
      .paint_clk   (paint_clk),
      .rst_n       (rst_n),
      .served      (served[2*k+1:2*k]),
      .served_bank (served_bank[2*k+1:2*k]),
      .lend        (lane_lend[k]),
      .lend_bank   (lend_bank),
      .bank_data   (bank_data),
      .rsp_data0   (slice_rsp_data0[k]),
      .rsp_data1   (slice_rsp_data1[k]),
      .lent_data   (lent_data[k])
    );
  end

  // ---------------------------------------------------------------------------
  // Arbitration and return credit
  // ---------------------------------------------------------------------------
  gen_ramp_arbiter #(
    .BANK_W (BANK_W)
  ) u_arbiter (
    .paint_clk       (paint_clk),
    .rst_n           (rst_n),
    .sram_block      (sram_block),
    .head_full       (head_full[0]),
    .head_valid      (head_valid),
    .req_bank        (req_bank),
    .req_word        (req_word),
    .acc_take        (acc_take),
    .acc_read        (acc_read),
    .acc_bank        (acc_bank),
    .back_now        (back_now),
    .back_next       (back_next),
    .back_plan       (back_plan),
    .pop             (pop),
    .cmd_mem         (cmd_mem),
    .cmd_address     (cmd_address),
    .go              (go),
    .served          (served),
    .served_bank     (served_bank),
    .slice_rsp_valid (slice_rsp_valid),
    .rsp_pending     (rsp_pending),
    .beat_capture    (beat_capture),
    .beat_served     (beat_served)
  );

  // ---------------------------------------------------------------------------
  // Pair channels
  // ---------------------------------------------------------------------------
  // Pair k holds banks 2k and 2k+1, with its own repeaters for their beat
  // commands and for the bus access.
  for (genvar k = 0; k < PAIRS; k++) begin : g_pair
    gen_ramp_pair #(
      .PAIR   (k),
      .BANK_W (BANK_W)
    ) u_pair (
      .paint_clk   (paint_clk),
      .sram_block  (sram_block),
      .scan_en     (scan_en),
      .go          (go),
      .cmd_mem     (cmd_mem[2*k+1:2*k]),
      .cmd_address (cmd_address[2*k+1:2*k]),
      .acc_take    (acc_take),
      .acc_write   (acc_write),
      .acc_bank    (acc_bank),
      .acc_word    (acc_word),
      .acc_wdata   (acc_wdata),
      .bank_data   (bank_data[2*k+1:2*k])
    );
  end

  // ---------------------------------------------------------------------------
  // Bus access
  // ---------------------------------------------------------------------------
  gen_ramp_access #(
    .BANK_W (BANK_W)
  ) u_access (
    .paint_clk  (paint_clk),
    .rst_n      (rst_n),
    .sram_block (sram_block),
    .acc_valid  (acc_valid),
    .acc_write  (acc_write),
    .acc_entry  (acc_entry),
    .lent_data  (lent_data[0] | lent_data[1] | lent_data[2] | lent_data[3]),
    .acc_take   (acc_take),
    .acc_read   (acc_read),
    .acc_bank   (acc_bank),
    .acc_word   (acc_word),
    .lend       (lend),
    .lend_bank  (lend_bank),
    .acc_done   (acc_done),
    .acc_rdata  (acc_rdata)
  );

  // ---------------------------------------------------------------------------
  // Section enables
  // ---------------------------------------------------------------------------
  gen_flow_ctrl #(
    .FRONT_DEPTH (pg_pkg::SLICE_FRONT_DEPTH),
    .BACK_DEPTH  (pg_pkg::SLICE_BACK_DEPTH),
    .QUEUE_BEATS (QUEUE_BEATS),
    .FRAC_DEPTH  (pg_pkg::FRAC_FIFO_DEPTH),
    .COUNT_W     (COUNT_W)
  ) u_flow_ctrl (
    .paint_clk    (paint_clk),
    .rst_n        (rst_n),
    .deal_valid   (deal_valid),
    .out_stop     (out_stop),
    .beat_count   (beat_count[0]),
    .beat_push    (beat_push),
    .beat_capture (beat_capture),
    .rsp_pending  (rsp_pending),
    .front_enable (front_enable),
    .back_enable  (back_enable),
    .front_now    (front_now),
    .front_taken  (front_taken),
    .back_now     (back_now),
    .back_next    (back_next),
    .back_plan    (back_plan),
    .xbar_idle    (xbar_idle),
    .front_gaps   (front_gaps)
  );

endmodule
