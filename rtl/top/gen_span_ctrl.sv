// ---------------------------------------------------------------------------
// gen_span_ctrl.sv
// Span intake, admission, paint contexts and beat deal
// ---------------------------------------------------------------------------
module gen_span_ctrl #(
  parameter int ADMIT_BUDGET = 9
) (
  input  logic        paint_clk,
  input  logic        rst_n,
  input  logic        sram_block,

  // span port
  input  logic        span_valid,
  input  logic [41:0] span_data,
  output logic        span_ready,

  // record writes from the bus, and the cost field of the record just read
  input  logic        record_write,
  input  logic [5:0]  record_id,
  input  logic [3:0]  record_cost,

  // record fetch
  output logic        fetch_start,
  output logic        fetch_claim,
  output logic [5:0]  fetch_record,

  // lane start and setup sequence
  output logic [11:0] span_x,
  output logic [11:0] span_y,
  output logic        row_u,
  output logic        row_w,
  output logic        row_v,
  output logic        setup_control,
  output logic        setup_steps,
  output logic        setup_gradient,
  output logic        setup_start,
  output logic        setup_ctx,

  // deal
  input  logic        front_enable,
  output logic        deal_valid,
  output logic        deal_first,
  output logic        deal_last,
  output logic        lanes_push,
  output logic [1:0]  lanes_code,
  input  logic        lanes_room,

  // crossbar progress
  input  logic        req_any,
  input  logic        beat_served,
  input  logic [4:0]  front_gaps,
  output logic        beats_owed,
  output logic        ctrl_idle
);

  localparam int BEATS_W  = 11;
  localparam int UNDEAL_W = 12;
  localparam int OWED_W   = 13;
  localparam int EXCESS_W = 16;
  localparam int MARGIN_W = EXCESS_W + 2;
  localparam int FLIGHT_W = 7;

  // Beats still to be dealt ahead of a new span, so that its first beat is
  // dealt within 8 cycles of its transfer.
  localparam int AHEAD_LIMIT = 7;

  // Cycles from the transfer to the first deal
  localparam int DEAL_MISS = 7;
  localparam int DEAL_HIT  = 4;

  // Edges from the start of the decision cycle to the earliest capture of
  // the first beat by the slices, less one (hit 8, miss 11).
  localparam int LEAD_HIT  = 7;
  localparam int LEAD_MISS = 10;

  // The last read command of a first beat may be taken by the crossbar at
  // most READ_LIMIT edges after the transfer: the color leaves
  // 56 - ADMIT_BUDGET edges after the deal register, of which 1 + FRONT + 2
  // come before that edge (48 with a ramp read of 6 cycles).
  localparam int READ_LIMIT = ADMIT_BUDGET + pg_pkg::SLICE_FRONT_DEPTH + 3;

  // Paced bus ramp accesses that fit in the READ_LIMIT + 3 cycles from the
  // decision to the last read of the first beat, which is less than two
  // pacing intervals of 48.
  localparam int BUS_ALLOWANCE = 2;

  // Room for D and the late excess: the first beat's own c - 1 = 3 and the
  // bus accesses come off the budget.
  localparam int LATE_ROOM = ADMIT_BUDGET - 3 - BUS_ALLOWANCE;

  // A beat held at the front's last stage enters the queue 4 cycles after the
  // crossbar pops the beat eight places ahead of it, so the first GAP_FREE
  // empty places behind a held beat cost nothing. A beat that is still held
  // once the first beat is in the deal register is at least the HOLD_*th beat
  // owed, since every beat takes at most 4 cycles.
  localparam int GAP_FREE  = 4;
  localparam int HOLD_HIT  = 9;
  localparam int HOLD_MISS = 10;

  localparam logic [1:0] ENGINE_IDLE = 2'd0;
  localparam logic [1:0] ENGINE_RUN  = 2'd1;

  // ---------------------------------------------------------------------------
  // Span port
  // ---------------------------------------------------------------------------
  // Every span input lands in a register before any logic, and span_ready is
  // a register. The rasterizer holds a span from span_valid until its
  // transfer, so a span offered and not taken in one cycle is offered again
  // in the next: a waiting span is the registered one (peek) with its valid
  // registered and span_ready low in that cycle. It is checked, and
  // committed at the edge that raises span_ready, one edge ahead of its
  // transfer. span_ready rises only for a span held in the port register, so
  // no span arrives that has no place, and the port register is the port's
  // only buffer: spans wait at the port, not inside, as the admission rule
  // requires (section 10 of the specification).
  logic        span_valid_q;
  logic        ready_q;
  logic        peek_valid;
  logic [41:0] peek;
  logic        peek_commit;
  logic        commit;
  logic        commit_q;
  logic [41:0] start_span;

  always_ff @(posedge paint_clk or negedge rst_n) begin
    if (!rst_n) begin
      span_valid_q <= 1'b0;
    end else begin
      span_valid_q <= span_valid;
    end
  end

  always_ff @(posedge paint_clk) begin
    peek <= span_data;
  end

  // a span registered with span_ready low is still offered
  assign peek_valid = span_valid_q & ~ready_q;
  assign commit     = peek_commit;
  assign start_span = peek;

  always_ff @(posedge paint_clk or negedge rst_n) begin
    if (!rst_n) begin
      span_ready <= 1'b0;
      ready_q    <= 1'b0;
      commit_q   <= 1'b0;
    end else begin
      span_ready <= peek_commit;
      ready_q    <= span_ready;
      commit_q   <= commit;
    end
  end

  // a committed span is the one transferred, and only a committed span
  // transfers
  always_ff @(posedge paint_clk) begin
    if (span_valid && span_ready) begin
      assert (span_data[41:0] == peek);
    end
  end

  logic [5:0]         peek_record;
  logic [BEATS_W-1:0] peek_beats;

  assign peek_record = peek[41:36];
  assign peek_beats  = BEATS_W'(peek[35:26]) + BEATS_W'(1);

  // ---------------------------------------------------------------------------
  // Paint cache and contexts
  // ---------------------------------------------------------------------------
  logic                     cache_valid;
  logic [5:0]               cache_record;
  logic                     cache_ctx;
  logic                     touched;
  logic [1:0][2:0]          pending;
  logic [1:0][FLIGHT_W-1:0] distance;
  logic [1:0][3:0]          ctx_cost;
  logic [1:0]               ctx_free;
  logic                     any_free;
  logic                     pick_ctx;
  logic                     start_hit;
  logic                     peek_hit;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      ctx_free[c] = (pending[c] == 3'd0) & (distance[c] == '0);
    end
  end

  assign any_free  = |ctx_free;
  assign pick_ctx  = cache_valid ? (ctx_free[~cache_ctx] ? ~cache_ctx : cache_ctx)
                                 : ~ctx_free[0];
  assign start_hit = peek_hit;  // the committed span is the registered one
  assign peek_hit  = cache_valid & (peek_record == cache_record) & ~touched;

  // ---------------------------------------------------------------------------
  // Intake engine
  // ---------------------------------------------------------------------------
  // A miss reads the record from the commit edge: the control word is sent
  // at phase 2, the steps at 4, the gradient constants at 5 and the lane start
  // at 6. A hit enters at phase 3 and sends only the lane start.
  logic [1:0]         engine;
  logic [2:0]         phase;
  logic               miss;
  logic               engine_ctx;
  logic [BEATS_W-1:0] span_beats;
  logic [1:0]         span_lanes;
  logic               push;
  logic               push_room;
  logic [1:0]         start_count;
  logic               start_pop;

  assign push_room = (start_count != 2'd2) | start_pop;
  assign push      = (engine == ENGINE_RUN) & (phase == 3'd6) & push_room;

  assign fetch_start  = commit & ~start_hit;
  assign fetch_claim  = commit;
  assign fetch_record = start_span[41:36];

  always_ff @(posedge paint_clk or negedge rst_n) begin
    if (!rst_n) begin
      engine      <= ENGINE_IDLE;
      phase       <= 3'd0;
      miss        <= 1'b0;
      engine_ctx  <= 1'b0;
      cache_valid <= 1'b0;
      touched     <= 1'b0;
    end else begin
      if (commit) begin
        engine     <= ENGINE_RUN;
        phase      <= start_hit ? 3'd3 : 3'd0;
        miss       <= ~start_hit;
        engine_ctx <= start_hit ? cache_ctx : pick_ctx;
      end else if (push) begin
        engine <= ENGINE_IDLE;
      end else if ((engine == ENGINE_RUN) && (phase != 3'd6)) begin
        phase <= phase + 3'd1;
      end

      if (fetch_start) begin
        cache_valid <= 1'b1;
        touched     <= 1'b0;
      end else if (record_write && (record_id == cache_record)) begin
        touched <= 1'b1;
      end
    end
  end

  always_ff @(posedge paint_clk) begin
    if (commit) begin
      span_x     <= start_span[11:0];
      span_y     <= start_span[23:12];
      span_beats <= BEATS_W'(start_span[35:26]) + BEATS_W'(1);
      span_lanes <= start_span[25:24];
    end
    if (fetch_start) begin
      cache_record <= start_span[41:36];
      cache_ctx    <= pick_ctx;
    end
  end

  assign row_u          = (engine == ENGINE_RUN) & (phase == 3'd3);
  assign row_w          = (engine == ENGINE_RUN) & (phase == 3'd4);
  assign row_v          = (engine == ENGINE_RUN) & (phase == 3'd5);
  assign setup_control  = (engine == ENGINE_RUN) & miss & (phase == 3'd2);
  assign setup_steps    = (engine == ENGINE_RUN) & miss & (phase == 3'd4);
  assign setup_gradient = (engine == ENGINE_RUN) & miss & (phase == 3'd5);
  assign setup_start    = push;
  assign setup_ctx      = engine_ctx;

  // ---------------------------------------------------------------------------
  // Deal queue
  // ---------------------------------------------------------------------------
  // One entry per span whose lane start has been sent. start_count copies the
  // slices' two-entry start queues, which pop when a deal_first is captured.
  logic [1:0][BEATS_W-1:0] queue_beats;
  logic [1:0][1:0]         queue_lanes;
  logic [1:0]              queue_ctx;
  logic [1:0]              queue_count;
  logic                    queue_head;
  logic                    queue_tail;

  assign queue_tail = queue_head ^ queue_count[0];

  // ---------------------------------------------------------------------------
  // Deal register
  // ---------------------------------------------------------------------------
  // Holds a beat until an edge with front_enable high, at which the slices
  // take it. A span whose lane start goes out while nothing is in flight is
  // loaded at that same edge (load_early): the front section is then empty, so
  // its enable is low for the next edge, and the cycle the crossbar needs to
  // raise it overlaps the cycle the slices need to take the lane start.
  logic               capture;
  logic               load_early;
  logic               load_slot;
  logic [BEATS_W-1:0] left;
  logic [1:0]         current_lanes;
  logic               current_ctx;
  logic               deal_ctx;
  logic               load_current;
  logic               load_queue;
  logic               next_beat;

  assign capture      = deal_valid & front_enable;
  assign load_slot    = ~deal_valid | front_enable;
  assign load_current = load_slot & lanes_room & (left != '0);
  assign load_queue   = load_slot & lanes_room & (left == '0) & (queue_count != 2'd0);
  assign next_beat    = load_current | load_queue | load_early;
  assign start_pop    = capture & deal_first;

  always_ff @(posedge paint_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      queue_head  <= 1'b0;
      start_count <= 2'd0;
      deal_valid  <= 1'b0;
      deal_first  <= 1'b0;
      deal_last   <= 1'b0;
      left        <= '0;
    end else begin
      queue_count <= queue_count + 2'(push && !load_early) - 2'(load_queue);
      if (load_queue) begin
        queue_head <= ~queue_head;
      end
      start_count <= start_count + 2'(push) - 2'(start_pop);

      if (load_current) begin
        deal_valid <= 1'b1;
        deal_first <= 1'b0;
        deal_last  <= (left == BEATS_W'(1));
        left       <= left - BEATS_W'(1);
      end else if (load_queue) begin
        deal_valid <= 1'b1;
        deal_first <= 1'b1;
        deal_last  <= (queue_beats[queue_head] == BEATS_W'(1));
        left       <= queue_beats[queue_head] - BEATS_W'(1);
      end else if (load_early) begin
        deal_valid <= 1'b1;
        deal_first <= 1'b1;
        deal_last  <= (span_beats == BEATS_W'(1));
        left       <= span_beats - BEATS_W'(1);
      end else if (load_slot) begin
        deal_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge paint_clk) begin
    if (push && !load_early) begin
      queue_beats[queue_tail] <= span_beats;
      queue_lanes[queue_tail] <= span_lanes;
      queue_ctx[queue_tail]   <= engine_ctx;
    end
    if (load_queue) begin
      current_lanes <= queue_lanes[queue_head];
      current_ctx   <= queue_ctx[queue_head];
      deal_ctx      <= queue_ctx[queue_head];
      lanes_code    <= (queue_beats[queue_head] == BEATS_W'(1)) ? queue_lanes[queue_head] : 2'd3;
    end else if (load_current) begin
      deal_ctx   <= current_ctx;
      lanes_code <= (left == BEATS_W'(1)) ? current_lanes : 2'd3;
    end else if (load_early) begin
      current_lanes <= span_lanes;
      current_ctx   <= engine_ctx;
      deal_ctx      <= engine_ctx;
      lanes_code    <= (span_beats == BEATS_W'(1)) ? span_lanes : 2'd3;
    end
  end

  assign lanes_push = capture;

  // the slices take a lane start at least one edge before its deal_first:
  // at a deal_first edge, a lane start older than the last edge's is queued
  logic push_q;

  always_ff @(posedge paint_clk or negedge rst_n) begin
    if (!rst_n) begin
      push_q <= 1'b0;
    end else begin
      push_q <= push;
      if (capture && deal_first) begin
        assert ((32'(start_count) - 32'(push_q)) >= 1);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Beats in flight and context release
  // ---------------------------------------------------------------------------
  // distance[c] counts the beats taken by the slices and not yet served, up to
  // and including the last beat of context c. Beats are served in deal order,
  // so a context is released when its distance is 0 and no span of it is left
  // to deal, and a served beat belongs to the context with the smaller nonzero
  // distance. front_distance[c] does the same for beats that have not yet
  // reached the crossbar's request queues.
  logic                     req_taken;
  logic [FLIGHT_W-1:0]      in_flight;
  logic [FLIGHT_W-1:0]      in_flight_next;
  logic                     served_ctx;
  logic [FLIGHT_W-1:0]      in_front;
  logic [FLIGHT_W-1:0]      in_front_next;
  logic [1:0][FLIGHT_W-1:0] front_distance;
  logic                     arrived_ctx;

  assign in_flight_next = in_flight + FLIGHT_W'(capture) - FLIGHT_W'(beat_served);
  assign in_front_next  = in_front + FLIGHT_W'(capture) - FLIGHT_W'(req_taken);
  assign load_early     = push & ~deal_valid & (left == '0) & (queue_count == 2'd0)
                        & (in_flight == '0) & lanes_room;
  assign served_ctx     = ~((distance[0] != '0) & ((distance[1] == '0) | (distance[0] < distance[1])));
  assign arrived_ctx    = ~((front_distance[0] != '0)
                            & ((front_distance[1] == '0) | (front_distance[0] < front_distance[1])));

  always_ff @(posedge paint_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight      <= '0;
      distance       <= '0;
      pending        <= '0;
      in_front       <= '0;
      front_distance <= '0;
    end else begin
      in_flight <= in_flight_next;
      in_front  <= in_front_next;
      for (int c = 0; c < 2; c++) begin
        if (capture && (deal_ctx == c[0])) begin
          distance[c] <= in_flight_next;
        end else if (beat_served && (distance[c] != '0)) begin
          distance[c] <= distance[c] - FLIGHT_W'(1);
        end
        if (capture && (deal_ctx == c[0])) begin
          front_distance[c] <= in_front_next;
        end else if (req_taken && (front_distance[c] != '0)) begin
          front_distance[c] <= front_distance[c] - FLIGHT_W'(1);
        end
        pending[c] <= pending[c]
                    + 3'(commit_q && (engine_ctx == c[0]))
                    - 3'(capture && deal_last && (deal_ctx == c[0]));
      end
    end
  end

  // A miss books its cost in phase 2, when the control word has been read,
  // a hit in the cycle after its commit from its context. Admission of the
  // next span comes later in both cases. A cost of 0 counts as 4.
  logic       book;
  logic [3:0] book_cost;

  assign book      = ((engine == ENGINE_RUN) & miss & (phase == 3'd2)) | (commit_q & ~miss);
  assign book_cost = ~miss ? ctx_cost[engine_ctx]
                   : (record_cost == 4'd0) ? 4'd4 : record_cost;

  always_ff @(posedge paint_clk) begin
    if (book && miss) begin
      ctx_cost[engine_ctx] <= book_cost;
    end
  end

  // ---------------------------------------------------------------------------
  // Admission counts
  // ---------------------------------------------------------------------------
  // owed beats N and excess X (owed crossbar cycles beyond one per beat),
  // both from commit to the beat leaving the crossbar, and the excess of the
  // owed beats that have not yet reached the request queues (late). A beat
  // entering the queues is counted a cycle late, to keep the slices' request
  // outputs off long paths, so late never falls short.
  logic [UNDEAL_W-1:0] undealt;
  logic [UNDEAL_W-1:0] undealt_step;
  logic [OWED_W-1:0]   owed_step;
  logic [OWED_W-1:0]   owed;
  logic [EXCESS_W-1:0] excess;
  logic [EXCESS_W-1:0] excess_step;
  logic [EXCESS_W-1:0] late;
  logic [EXCESS_W-1:0] late_step;
  logic [3:0]          excess_drop_q;
  logic [3:0]          late_drop_q;
  logic                front_taken;
  logic [3:0]          served_cost;
  logic [3:0]          arrived_cost;
  logic [14:0]         book_excess;
  logic [14:0]         book_excess_q;
  logic                book_q;

  assign served_cost  = ctx_cost[served_ctx];
  assign arrived_cost = ctx_cost[arrived_ctx];
  // span_beats * (c - 1) as four shifted rows
  logic [3:0]       cost_less;
  logic [3:0][14:0] cost_rows;
  logic [14:0]      rows_sum;
  logic [14:0]      rows_carry;

  assign cost_less = book_cost - 4'd1;
  for (genvar j = 0; j < 4; j++) begin : g_cost_row
    assign cost_rows[j] = cost_less[j] ? (15'(span_beats) << j) : '0;
  end
  assign rows_sum   = cost_rows[0] ^ cost_rows[1] ^ cost_rows[2];
  assign rows_carry = ((cost_rows[0] & cost_rows[1]) | (cost_rows[0] & cost_rows[2])
                       | (cost_rows[1] & cost_rows[2])) << 1;

  pg_add3 #(.WIDTH (15)) u_book_excess (
    .a (rows_sum), .b (rows_carry), .c (cost_rows[3]), .carry_in (1'b0), .sum (book_excess)
  );

  // The served and queued beats' excess leaves excess and late a cycle after
  // the beat, so that the context compare and cost select stay off the
  // adders. The counts then stand one beat's excess high for a cycle, which
  // only delays an admission.
  pg_add3 #(.WIDTH (UNDEAL_W)) u_undealt (
    .a (undealt), .b ({UNDEAL_W{next_beat}}), .c (commit_q ? UNDEAL_W'(peek_beats) : '0),
    .carry_in (1'b0), .sum (undealt_step)
  );
  pg_add3 #(.WIDTH (OWED_W)) u_owed (
    .a (owed), .b ({OWED_W{beat_served}}), .c (commit_q ? OWED_W'(peek_beats) : '0),
    .carry_in (1'b0), .sum (owed_step)
  );
  pg_add3 #(.WIDTH (EXCESS_W)) u_excess (
    .a (excess), .b (~EXCESS_W'(excess_drop_q)), .c (book_q ? EXCESS_W'(book_excess_q) : '0),
    .carry_in (1'b1), .sum (excess_step)
  );
  pg_add3 #(.WIDTH (EXCESS_W)) u_late (
    .a (late), .b (~EXCESS_W'(late_drop_q)), .c (book_q ? EXCESS_W'(book_excess_q) : '0),
    .carry_in (1'b1), .sum (late_step)
  );

  always_ff @(posedge paint_clk or negedge rst_n) begin
    if (!rst_n) begin
      undealt     <= '0;
      owed        <= '0;
      excess      <= '0;
      late        <= '0;
      excess_drop_q <= '0;
      late_drop_q   <= '0;
      front_taken <= 1'b0;
      req_taken   <= 1'b0;
      book_q      <= 1'b0;
    end else begin
      undealt     <= undealt_step;
      owed        <= owed_step;
      excess      <= excess_step;
      late        <= late_step;
      excess_drop_q <= beat_served ? served_cost - 4'd1 : 4'd0;
      late_drop_q   <= req_taken ? arrived_cost - 4'd1 : 4'd0;
      book_q      <= book;
      front_taken <= front_enable;
      req_taken   <= front_taken & req_any;
    end
  end

  // the product is added a cycle later, still before the engine is free
  always_ff @(posedge paint_clk) begin
    book_excess_q <= book_excess;
  end

  assign beats_owed = (owed != '0);

  // ---------------------------------------------------------------------------
  // Admission
  // ---------------------------------------------------------------------------
  // The first beat is dealt D cycles after the transfer: D = max(DEAL_*,
  // beats still to be dealt), plus one when the front section may drain
  // before it (with nothing in flight the early load hides that cycle).
  // With no wait at the crossbar its color leaves 56 - ADMIT_BUDGET + D
  // cycles after the transfer. c is taken as 4, the most a beat can take,
  // since a span's cost is known only once its record has been read.
  //
  // The crossbar serves in order, so the first beat waits only for the owed
  // beats. Those already queued are served within their owed cycles N + X,
  // counted from the decision, which bounds the end of the first beat's
  // reads (READ_LIMIT). Those still to come arrive one per cycle ahead of
  // it and delay it by their excess (late), less the cycles by which its own
  // capture trails the last of them when none is left to deal (LEAD_*).
  //
  // A front stop holds every beat behind the one that does not fit, while
  // the crossbar works on. With HOLD_* or more beats owed a stop can hold a
  // beat ahead of the first beat, which then trails it by the empty places
  // between them. The lead is not credited then, and the owed cycles with
  // the empty places beyond GAP_FREE must meet the first bound as well.
  // A span is committed while the bounds hold. An idle generator takes any
  // span, so that the port never locks up.
  //
  // The sum is registered and used a cycle later, so each term is taken for
  // the state one edge ahead: the counts before this cycle's served and
  // queued beats, the beats to deal before this cycle's load, and the front
  // counted as drained with one beat left in flight.
  logic [1:0]          start_count_next;
  logic [UNDEAL_W-1:0] deal_base;
  logic                front_wake;
  logic [UNDEAL_W-1:0] deal_delay;
  logic                dealt_all;
  logic [UNDEAL_W-1:0] deal_pick;
  logic [MARGIN_W-1:0] peek_bound;
  logic [MARGIN_W-1:0] peek_margin;
  logic [MARGIN_W-1:0] queued_margin;
  logic                late_peek;
  logic                queued_peek;
  logic                held_ahead;
  logic [UNDEAL_W-1:0] gap_reach;
  logic [3:0]          gap_first;
  logic [MARGIN_W-1:0] gap_bound;
  logic [MARGIN_W-1:0] gap_margin;
  logic                gap_peek;
  logic                room;
  logic                idle_all;
  logic                peek_ok;
  logic                peek_ok_q;
  logic                peek_hit_q;
  logic                peek_held;

  assign start_count_next = start_count + 2'(push) - 2'(start_pop);
  assign deal_base        = peek_hit ? UNDEAL_W'(DEAL_HIT) : UNDEAL_W'(DEAL_MISS);
  assign front_wake       = (in_flight_next == FLIGHT_W'(1)) & (undealt == '0);
  assign deal_pick        = (undealt > deal_base) ? undealt : deal_base;
  assign deal_delay       = deal_pick + UNDEAL_W'(front_wake);

  // max(late - lead, 0) + D <= LATE_ROOM, written without the subtraction
  // as late + D - (LATE_ROOM + lead + 1) < 0, with D's wake cycle as the
  // carry in
  assign dealt_all  = (undealt == '0) & ~deal_valid;
  assign held_ahead = (owed >= (peek_hit ? OWED_W'(HOLD_HIT) : OWED_W'(HOLD_MISS)));
  assign peek_bound = (~dealt_all | held_ahead) ? MARGIN_W'(-(LATE_ROOM + 1))
                    : peek_hit                  ? MARGIN_W'(-(LATE_ROOM + LEAD_HIT + 1))
                                                : MARGIN_W'(-(LATE_ROOM + LEAD_MISS + 1));

  pg_add3 #(.WIDTH (MARGIN_W)) u_peek_margin (
    .a (MARGIN_W'(late)), .b (MARGIN_W'(deal_pick)), .c (peek_bound),
    .carry_in (front_wake), .sum (peek_margin)
  );

  assign late_peek = peek_margin[MARGIN_W-1] & (deal_delay <= UNDEAL_W'(LATE_ROOM));

  // counted from the start of the decision cycle, three edges before the
  // transfer: N + X + 4 + BUS_ALLOWANCE <= READ_LIMIT + 3, as a margin that
  // is at most 0
  pg_add3 #(.WIDTH (MARGIN_W)) u_queued_margin (
    .a (MARGIN_W'(owed)), .b (MARGIN_W'(excess)),
    .c (MARGIN_W'(-(READ_LIMIT + 3 - 4 - BUS_ALLOWANCE))),
    .carry_in (1'b0), .sum (queued_margin)
  );

  assign queued_peek = queued_margin[MARGIN_W-1] | (queued_margin == '0);

  // The same bound once a held beat can delay the first beat: the empty
  // places between the oldest beat in flight and the first beat are those
  // in the front section and the deal register (front_gaps, from the state
  // at the start of this cycle), and those that the next 3 + D edges deal
  // ahead of the first beat, less the beats still to be dealt. D's wake
  // cycle is always counted, which keeps the served beat off this sum, and
  // the bound is taken one lower so that the sign alone decides.
  assign gap_reach  = UNDEAL_W'(4) + deal_base;
  assign gap_first  = (undealt < gap_reach) ? 4'(gap_reach - undealt) : 4'd0;
  assign gap_bound  = MARGIN_W'(front_gaps) + MARGIN_W'(gap_first)
                    + MARGIN_W'(-(READ_LIMIT + 3 - 4 - BUS_ALLOWANCE + GAP_FREE + 1));

  pg_add3 #(.WIDTH (MARGIN_W)) u_gap_margin (
    .a (MARGIN_W'(owed)), .b (MARGIN_W'(excess)), .c (gap_bound),
    .carry_in (1'b0), .sum (gap_margin)
  );

  assign gap_peek = ~held_ahead | gap_margin[MARGIN_W-1];

  assign room     = ~sram_block
                  & (start_count_next <= 2'd1)
                  & ((undealt <= UNDEAL_W'(AHEAD_LIMIT))
                     | ((undealt == UNDEAL_W'(AHEAD_LIMIT + 1)) & next_beat));
  assign idle_all = (engine == ENGINE_IDLE) & ~commit_q & (owed == '0) & (undealt == '0);
  assign peek_ok  = idle_all | (queued_peek & gap_peek & late_peek);

  always_ff @(posedge paint_clk or negedge rst_n) begin
    if (!rst_n) begin
      peek_ok_q  <= 1'b0;
      peek_hit_q <= 1'b0;
      peek_held  <= 1'b0;
    end else begin
      peek_ok_q  <= peek_ok;
      peek_hit_q <= peek_hit;
      peek_held  <= peek_valid;
    end
  end

  // a hit turned into a miss by a record write waits for the sum of a miss
  assign peek_commit = peek_valid & peek_held & peek_ok_q & ~span_ready & room
                     & ((engine == ENGINE_IDLE) | push) & ~commit_q
                     & (peek_hit | (any_free & ~peek_hit_q));

  assign ctrl_idle = (engine == ENGINE_IDLE) & ~commit_q & (undealt == '0) & ~deal_valid;

endmodule
