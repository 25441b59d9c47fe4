// ---------------------------------------------------------------------------
// gen_color_out.sv
// Color collector, output FIFO and color port
// ---------------------------------------------------------------------------
module gen_color_out (
  input  logic             paint_clk,
  input  logic             rst_n,

  // lanes of each beat, pushed when the slices take it
  input  logic             lanes_push,
  input  logic [1:0]       lanes_code,
  output logic             lanes_room,

  // slice pixels
  input  logic             back_enable,
  input  logic [3:0]       pix_valid,
  input  logic [3:0][63:0] pix_data,
  output logic             out_stop,

  // color port
  output logic             color_valid,
  output logic [3:0]       color_mask,
  output logic [255:0]     color_data,
  input  logic             color_ready,

  output logic             out_idle
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  // LANES_DEPTH covers every beat between the deal and the color port. After
  // out_stop rises, up to three more beats arrive (the crossbar plans the back
  // enable two edges ahead), so it rises while three slots are still free.
  // SLOTS counts every beat held after the collector, the two port registers
  // included.
  localparam int LANES_DEPTH = 64;
  localparam int LANES_W     = $clog2(LANES_DEPTH);
  localparam int SLOTS       = 5;
  localparam int COUNT_W     = $clog2(SLOTS + 1);
  localparam int STOP_LEVEL  = SLOTS - 3;

  // ---------------------------------------------------------------------------
  // Lane count FIFO
  // ---------------------------------------------------------------------------
  // Two bits per beat: number of valid lanes minus one.
  logic [1:0]         lanes_store [LANES_DEPTH];
  logic [LANES_W-1:0] lanes_write;
  logic [LANES_W-1:0] lanes_read;
  logic [LANES_W:0]   lanes_count;
  logic [LANES_W:0]   lanes_count_next;
  logic               take;
  logic               back_enable_d;

  assign take = back_enable_d & pix_valid[0];

  assign lanes_count_next = lanes_count + (LANES_W+1)'(lanes_push) - (LANES_W+1)'(take);

  always_ff @(posedge paint_clk or negedge rst_n) begin
    if (!rst_n) begin
      back_enable_d <= 1'b0;
      lanes_write   <= '0;
      lanes_read    <= '0;
      lanes_count   <= '0;
      lanes_room    <= 1'b1;
    end else begin
      back_enable_d <= back_enable;
      lanes_write   <= lanes_write + LANES_W'(lanes_push);
      lanes_read    <= lanes_read + LANES_W'(take);
      lanes_count   <= lanes_count_next;
      lanes_room    <= (lanes_count_next < (LANES_W+1)'(LANES_DEPTH - 2));
    end
  end

  always_ff @(posedge paint_clk) begin
    if (lanes_push) begin
      lanes_store[lanes_write] <= lanes_code;
    end
  end

  // lanes_room is a flip-flop, since it crosses the die to the span control
  // and feeds the deal and the admission counts there
  always_ff @(posedge paint_clk) begin
    if (rst_n) begin
      assert (lanes_room == (lanes_count < (LANES_W+1)'(LANES_DEPTH - 2)));
    end
  end

  // ---------------------------------------------------------------------------
  // Collector
  // ---------------------------------------------------------------------------
  // Pixels are taken in the cycle after an edge with back_enable high. Lanes
  // past the end of a span are zeroed.
  logic [1:0]   take_lanes;
  logic [3:0]   take_mask;
  logic [255:0] take_data;
  logic [259:0] take_beat;

  assign take_lanes = lanes_store[lanes_read];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      take_mask[k]             = (k[1:0] <= take_lanes);
      take_data[64*k +: 64]    = pix_data[k] & {64{take_mask[k]}};
    end
  end

  assign take_beat = {take_mask, take_data};

  // ---------------------------------------------------------------------------
  // Output FIFO
  // ---------------------------------------------------------------------------
  // Three slots queue the beats behind the two port registers, so five beats
  // are held in all. The slot at queue_write is written on every edge after a
  // back enable, pushed or not, which is harmless while that slot is free or
  // popped on the same edge. This keeps every clock gate enable on a flop.
  localparam int QUEUE_SLOTS = SLOTS - 2;
  localparam int QUEUE_W     = $clog2(QUEUE_SLOTS);
  localparam int QCOUNT_W    = $clog2(QUEUE_SLOTS + 1);

  logic [259:0]           slot_store [QUEUE_SLOTS];
  logic [QUEUE_W-1:0]     queue_write;
  logic [QUEUE_W-1:0]     queue_read;
  logic [QUEUE_W-1:0]     queue_write_next;
  logic [QCOUNT_W-1:0]    queue_count;
  logic [QCOUNT_W-1:0]    queue_count_next;
  logic [COUNT_W-1:0]     beat_count;
  logic [COUNT_W-1:0]     beat_count_next;
  logic [QUEUE_SLOTS-1:0] slot_enable;
  logic [QUEUE_SLOTS-1:0] slot_enable_next;
  logic                   push;
  logic                   pop;
  logic                   load;
  logic                   transfer;

  // port register state
  logic [1:0]             port_count;
  logic [1:0]             port_count_next;
  logic                   port_select;
  logic                   load_select;
  logic                   load_select_next;
  logic [1:0]             port_enable;

  assign transfer = color_valid & color_ready;
  assign load     = (port_count != 2'd2) & ((queue_count != '0) | take);
  assign pop      = load & (queue_count != '0);
  assign push     = take & !(load & (queue_count == '0));

  assign queue_count_next = queue_count + QCOUNT_W'(push) - QCOUNT_W'(pop);
  assign queue_write_next = !push ? queue_write
                          : (queue_write == QUEUE_W'(QUEUE_SLOTS - 1)) ? '0 : queue_write + QUEUE_W'(1);
  assign beat_count_next  = beat_count + COUNT_W'(take) - COUNT_W'(transfer);
  assign port_count_next  = port_count + 2'(load) - 2'(transfer);
  assign load_select_next = load_select ^ load;

  always_comb begin
    for (int i = 0; i < QUEUE_SLOTS; i++) begin
      slot_enable_next[i] = back_enable & (queue_write_next == QUEUE_W'(i))
                          & (beat_count_next != COUNT_W'(SLOTS));
    end
  end

  always_ff @(posedge paint_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
      beat_count  <= '0;
      slot_enable <= '0;
      out_stop    <= 1'b0;
    end else begin
      queue_write <= queue_write_next;
      queue_count <= queue_count_next;
      beat_count  <= beat_count_next;
      slot_enable <= slot_enable_next;
      out_stop    <= (32'(beat_count_next) >= STOP_LEVEL);
      if (pop) begin
        queue_read <= (queue_read == QUEUE_W'(QUEUE_SLOTS - 1)) ? '0 : queue_read + QUEUE_W'(1);
      end

      // lock step of the slices, and the FIFO never overflows
      if (back_enable_d) begin
        assert (pix_valid == {4{pix_valid[0]}});
      end
      if (take) begin
        assert (beat_count != COUNT_W'(SLOTS));
      end
      if (push) begin
        assert (slot_enable[queue_write]);
      end
      assert (beat_count == COUNT_W'(queue_count) + COUNT_W'(port_count));
    end
  end

  always_ff @(posedge paint_clk) begin
    for (int i = 0; i < QUEUE_SLOTS; i++) begin
      if (slot_enable[i]) begin
        slot_store[i] <= take_beat;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------
  // Two registers take turns on the color port. port_select names the one on
  // the port and load_select the next one to load. A register loads only while
  // it is free, and its clock gate enable is a flop set a cycle ahead, so the
  // raw color_ready reaches only the few flops of the port state and never the
  // data enables. A free register that finds no beat loads a stale value and
  // stays free.
  logic [259:0] port_beat [2];
  logic [259:0] load_beat;
  logic [259:0] shown_beat;

  assign load_beat = (queue_count != '0) ? slot_store[queue_read] : take_beat;

  always_ff @(posedge paint_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_count  <= '0;
      port_select <= 1'b0;
      load_select <= 1'b0;
      port_enable <= '0;
      color_valid <= 1'b0;
    end else begin
      port_count  <= port_count_next;
      port_select <= port_select ^ transfer;
      load_select <= load_select_next;
      color_valid <= (port_count_next != '0);
      for (int i = 0; i < 2; i++) begin
        port_enable[i] <= (port_count_next != 2'd2) & (load_select_next == 1'(i))
                        & ((queue_count_next != '0) | back_enable);
      end

      if (load) begin
        assert (port_enable[load_select]);
      end
      if (port_count != '0) begin
        assert (!port_enable[port_select]);
      end
    end
  end

  always_ff @(posedge paint_clk) begin
    for (int i = 0; i < 2; i++) begin
      if (port_enable[i]) begin
        port_beat[i] <= load_beat;
      end
    end
  end

  // The select mux sits after the registers, in the output budget.
  assign shown_beat = port_beat[port_select];
  assign color_data = shown_beat[255:0];
  assign color_mask = shown_beat[259:256] & {4{color_valid}};

  assign out_idle = (lanes_count == '0) & (beat_count == '0);

endmodule
