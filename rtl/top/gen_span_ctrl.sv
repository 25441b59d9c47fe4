// ---------------------------------------------------------------------------
// gen_span_ctrl.sv
// Span intake, admission, paint contexts and beat deal
// ---------------------------------------------------------------------------
module gen_span_ctrl #(
  parameter int ADMIT_LIMIT = 8
) (
  input  logic        paint_clk,
  input  logic        rst_n,
  input  logic        sram_block,

  // span port
  input  logic        span_valid,
  input  logic [41:0] span_data,
  output logic        span_ready,

  // record writes from the bus
  input  logic        record_write,
  input  logic [5:0]  record_id,
  input  logic        cost_write,
  input  logic [3:0]  cost_value,

  // record fetch
  output logic        fetch_start,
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
  output logic        beats_owed,
  output logic        ctrl_idle
);

  localparam int BEATS_W  = 11;
  localparam int UNDEAL_W = 12;
  localparam int OWED_W   = 13;
  localparam int EXCESS_W = 16;
  localparam int FLIGHT_W = 7;
  localparam int QUEUE_W  = 6;

  // beats still to be dealt ahead of a new span, so that its first beat is
  // dealt within 8 cycles of its acceptance
  localparam int AHEAD_LIMIT = 7;

  localparam logic [1:0] ENGINE_IDLE = 2'd0;
  localparam logic [1:0] ENGINE_WAIT = 2'd1;
  localparam logic [1:0] ENGINE_RUN  = 2'd2;

  // ---------------------------------------------------------------------------
  // Span fields and record costs
  // ---------------------------------------------------------------------------
  logic [11:0]        in_x;
  logic [11:0]        in_y;
  logic [11:0]        in_length;
  logic [5:0]         in_record;
  logic [BEATS_W-1:0] in_beats;
  logic [3:0]         in_cost;
  logic [3:0]         cost_table [64];

  assign in_x      = span_data[11:0];
  assign in_y      = span_data[23:12];
  assign in_length = span_data[35:24];
  assign in_record = span_data[41:36];
  assign in_beats  = BEATS_W'(in_length[11:2]) + BEATS_W'(1);

  // Copy of the beat cost of every record, kept from the bus writes of word 7
  // so that admission knows the cost before the record is read.
  always_ff @(posedge paint_clk) begin
    if (cost_write) begin
      cost_table[record_id] <= cost_value;
    end
  end

  assign in_cost = (cost_table[in_record] == 4'd0) ? 4'd4 : cost_table[in_record];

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
  logic                     in_hit;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      ctx_free[c] = (pending[c] == 3'd0) & (distance[c] == '0);
    end
  end

  assign any_free = |ctx_free;
  assign pick_ctx = cache_valid ? (ctx_free[~cache_ctx] ? ~cache_ctx : cache_ctx)
                                : ~ctx_free[0];
  assign in_hit   = cache_valid & (in_record == cache_record) & ~touched;

  // ---------------------------------------------------------------------------
  // Intake engine
  // ---------------------------------------------------------------------------
  // A miss reads the record from the acceptance edge: the control word is
  // sent at phase 2, the steps at 4, the gradient constants at 5 and the lane
  // start at 6. A hit enters at phase 3 and sends only the lane start.
  logic [1:0]         engine;
  logic [2:0]         phase;
  logic               miss;
  logic               engine_ctx;
  logic [BEATS_W-1:0] span_beats;
  logic [1:0]         span_lanes;
  logic [5:0]         span_record;
  logic [3:0]         span_cost;
  logic               accept;
  logic               start_wait;
  logic               start_miss;
  logic               start_hit;
  logic               push;
  logic               push_room;
  logic [1:0]         start_count;
  logic               start_pop;

  assign accept      = span_valid & span_ready;
  assign start_hit   = accept & in_hit;
  assign start_miss  = (accept & ~in_hit & any_free) | start_wait;
  assign start_wait  = (engine == ENGINE_WAIT) & any_free;
  assign push_room   = (start_count != 2'd2) | start_pop;
  assign push        = (engine == ENGINE_RUN) & (phase == 3'd6) & push_room;

  assign fetch_start  = start_miss;
  assign fetch_record = accept ? in_record : span_record;

  always_ff @(posedge paint_clk or negedge rst_n) begin
    if (!rst_n) begin
      engine      <= ENGINE_IDLE;
      phase       <= 3'd0;
      miss        <= 1'b0;
      engine_ctx  <= 1'b0;
      cache_valid <= 1'b0;
      touched     <= 1'b0;
    end else begin
      if (start_hit) begin
        engine     <= ENGINE_RUN;
        phase      <= 3'd3;
        miss       <= 1'b0;
        engine_ctx <= cache_ctx;
      end else if (start_miss) begin
        engine     <= ENGINE_RUN;
        phase      <= 3'd0;
        miss       <= 1'b1;
        engine_ctx <= pick_ctx;
      end else if (accept) begin
        engine <= ENGINE_WAIT;
      end else if (push) begin
        engine <= ENGINE_IDLE;
      end else if ((engine == ENGINE_RUN) && (phase != 3'd6)) begin
        phase <= phase + 3'd1;
      end

      if (start_miss) begin
        cache_valid <= 1'b1;
        touched     <= 1'b0;
      end else if (record_write && (record_id == cache_record)) begin
        touched <= 1'b1;
      end
    end
  end

  always_ff @(posedge paint_clk) begin
    if (accept) begin
      span_x      <= in_x;
      span_y      <= in_y;
      span_beats  <= in_beats;
      span_lanes  <= in_length[1:0];
      span_record <= in_record;
      span_cost   <= in_cost;
    end
    if (start_miss) begin
      cache_record <= fetch_record;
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
  logic                    queue_pop;

  // ---------------------------------------------------------------------------
  // Deal register
  // ---------------------------------------------------------------------------
  logic               capture;
  logic               load_slot;
  logic               next_beat;
  logic [BEATS_W-1:0] left;
  logic [1:0]         current_lanes;
  logic               current_ctx;
  logic               deal_ctx;
  logic               load_current;
  logic               load_queue;

  assign capture      = deal_valid & front_enable;
  assign load_slot    = ~deal_valid | front_enable;
  assign load_current = load_slot & lanes_room & (left != '0);
  assign load_queue   = load_slot & lanes_room & (left == '0) & (queue_count != 2'd0);
  assign next_beat    = load_current | load_queue;
  assign queue_pop    = load_queue;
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
      queue_count <= queue_count + 2'(push) - 2'(queue_pop);
      if (queue_pop) begin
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
      end else if (load_slot) begin
        deal_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge paint_clk) begin
    if (push) begin
      queue_beats[queue_head ^ queue_count[0]] <= span_beats;
      queue_lanes[queue_head ^ queue_count[0]] <= span_lanes;
      queue_ctx[queue_head ^ queue_count[0]]   <= engine_ctx;
    end
    if (load_queue) begin
      current_lanes <= queue_lanes[queue_head];
      current_ctx   <= queue_ctx[queue_head];
      deal_ctx      <= queue_ctx[queue_head];
      lanes_code    <= (queue_beats[queue_head] == BEATS_W'(1)) ? queue_lanes[queue_head] : 2'd3;
    end else if (load_current) begin
      deal_ctx   <= current_ctx;
      lanes_code <= (left == BEATS_W'(1)) ? current_lanes : 2'd3;
    end
  end

  assign lanes_push = capture;

  // ---------------------------------------------------------------------------
  // Beats in flight and context release
  // ---------------------------------------------------------------------------
  // distance[c] counts the beats dealt to the slices and not yet served, up to
  // and including the last beat of context c. Beats are served in deal order,
  // so a context is released when its distance reaches 0 and no span of it is
  // left to deal, and the served beat belongs to the context with the smaller
  // nonzero distance.
  logic [FLIGHT_W-1:0] in_flight;
  logic [FLIGHT_W-1:0] in_flight_next;
  logic                served_ctx;
  logic                engine_ctx_next;

  assign in_flight_next = in_flight + FLIGHT_W'(capture) - FLIGHT_W'(beat_served);
  assign engine_ctx_next = start_hit ? cache_ctx : pick_ctx;
  assign served_ctx     = ~((distance[0] != '0) & ((distance[1] == '0) | (distance[0] < distance[1])));

  always_ff @(posedge paint_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
      distance  <= '0;
      pending   <= '0;
    end else begin
      in_flight <= in_flight_next;
      for (int c = 0; c < 2; c++) begin
        if (capture && (deal_ctx == c[0])) begin
          distance[c] <= in_flight_next;
        end else if (beat_served && (distance[c] != '0)) begin
          distance[c] <= distance[c] - FLIGHT_W'(1);
        end
        pending[c] <= pending[c]
                    + 3'((start_hit | start_miss) && (engine_ctx_next == c[0]))
                    - 3'(capture && deal_last && (deal_ctx == c[0]));
      end
    end
  end

  always_ff @(posedge paint_clk) begin
    if (start_miss) begin
      ctx_cost[pick_ctx] <= accept ? in_cost : span_cost;
    end
  end

  // ---------------------------------------------------------------------------
  // Admission counts
  // ---------------------------------------------------------------------------
  // owed beats N and excess X = owed crossbar cycles beyond one per beat, both
  // counted from acceptance to the beat leaving the crossbar, and q = beats in
  // the crossbar's request queues
  logic [UNDEAL_W-1:0] undealt;
  logic [UNDEAL_W-1:0] undealt_next;
  logic [OWED_W-1:0]   owed;
  logic [EXCESS_W-1:0] excess;
  logic [EXCESS_W-1:0] excess_next;
  logic [QUEUE_W-1:0]  queued;
  logic [QUEUE_W-1:0]  queued_next;
  logic                front_taken;
  logic [3:0]          served_cost;
  logic [14:0]         in_excess;

  assign served_cost  = ctx_cost[served_ctx];
  assign in_excess    = 15'(in_beats) * 15'(in_cost - 4'd1);
  assign undealt_next = undealt - UNDEAL_W'(next_beat);
  assign excess_next  = excess - (beat_served ? EXCESS_W'(served_cost - 4'd1) : '0);
  assign queued_next  = queued + QUEUE_W'(front_taken & req_any) - QUEUE_W'(beat_served);

  always_ff @(posedge paint_clk or negedge rst_n) begin
    if (!rst_n) begin
      undealt     <= '0;
      owed        <= '0;
      excess      <= '0;
      queued      <= '0;
      front_taken <= 1'b0;
    end else begin
      undealt     <= undealt_next + (accept ? UNDEAL_W'(in_beats) : '0);
      owed        <= owed + (accept ? OWED_W'(in_beats) : '0) - OWED_W'(beat_served);
      excess      <= excess_next + (accept ? EXCESS_W'(in_excess) : '0);
      queued      <= queued_next;
      front_taken <= front_enable;
    end
  end

  assign beats_owed = (owed != '0);

  // ---------------------------------------------------------------------------
  // Span ready
  // ---------------------------------------------------------------------------
  // span_ready is a register, so the span waiting at the port is examined one
  // cycle ahead: its paint decides whether it needs a free context and its
  // record's cost enters the limit X + q + (c - 1) + 1 <= ADMIT_LIMIT.
  logic       engine_free_next;
  logic [1:0] start_count_next;
  logic       committed_ok;
  logic       admit_ok;
  logic       ready_next;

  assign start_count_next = start_count + 2'(push) - 2'(start_pop);
  assign engine_free_next = (engine == ENGINE_IDLE)
                          | ((engine == ENGINE_RUN) & (phase == 3'd5))
                          | push;
  assign committed_ok     = (32'(start_count_next)
                             + 32'((engine != ENGINE_IDLE) && !push)) <= 1;
  assign admit_ok         = (32'(excess_next) + 32'(queued_next) + 32'(in_cost)) <= ADMIT_LIMIT;
  assign ready_next       = span_valid & ~accept & ~sram_block
                          & engine_free_next & committed_ok
                          & (undealt_next <= UNDEAL_W'(AHEAD_LIMIT))
                          & admit_ok & (in_hit | any_free);

  always_ff @(posedge paint_clk or negedge rst_n) begin
    if (!rst_n) begin
      span_ready <= 1'b0;
    end else begin
      span_ready <= ready_next;
    end
  end

  assign ctrl_idle = (engine == ENGINE_IDLE) & (undealt == '0) & ~deal_valid;

endmodule
