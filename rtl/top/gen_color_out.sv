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
  // The output FIFO keeps the beat on the port in its slot until it transfers,
  // so it holds one beat more than the four queued behind the port.
  localparam int LANES_DEPTH = 64;
  localparam int LANES_W     = $clog2(LANES_DEPTH);
  localparam int SLOTS       = 5;
  localparam int SLOT_W      = $clog2(SLOTS);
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
  logic               take;
  logic               back_enable_d;

  assign take = back_enable_d & pix_valid[0];

  always_ff @(posedge paint_clk or negedge rst_n) begin
    if (!rst_n) begin
      back_enable_d <= 1'b0;
      lanes_write   <= '0;
      lanes_read    <= '0;
      lanes_count   <= '0;
    end else begin
      back_enable_d <= back_enable;
      lanes_write   <= lanes_write + LANES_W'(lanes_push);
      lanes_read    <= lanes_read + LANES_W'(take);
      lanes_count   <= lanes_count + (LANES_W+1)'(lanes_push) - (LANES_W+1)'(take);
    end
  end

  always_ff @(posedge paint_clk) begin
    if (lanes_push) begin
      lanes_store[lanes_write] <= lanes_code;
    end
  end

  assign lanes_room = (lanes_count < (LANES_W+1)'(LANES_DEPTH - 2));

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
  // A beat is written into the slot at beat_write when it is taken, and stays
  // there while it is on the color port. Every clock gate enable below comes
  // straight from a flop: the slot at beat_write is written on every edge after
  // a back enable, taken or not, which is harmless while that slot is free.
  logic [259:0]         slot_store [SLOTS];
  logic [SLOT_W-1:0]    beat_write;
  logic [SLOT_W-1:0]    beat_read;
  logic [SLOT_W-1:0]    beat_write_next;
  logic [SLOT_W-1:0]    beat_read_after;
  logic [COUNT_W-1:0]   beat_count;
  logic [COUNT_W-1:0]   beat_count_next;
  logic [SLOTS-1:0]     slot_enable;
  logic [SLOTS-1:0]     slot_enable_next;
  logic                 color_enable;
  logic                 transfer;

  assign transfer        = color_valid & color_ready;
  assign beat_count_next = beat_count + COUNT_W'(take) - COUNT_W'(transfer);
  assign beat_read_after = (beat_read == SLOT_W'(SLOTS - 1)) ? '0 : beat_read + SLOT_W'(1);
  assign beat_write_next = !take ? beat_write
                         : (beat_write == SLOT_W'(SLOTS - 1)) ? '0 : beat_write + SLOT_W'(1);

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_enable_next[i] = back_enable & (beat_write_next == SLOT_W'(i))
                          & (beat_count_next != COUNT_W'(SLOTS));
    end
  end

  always_ff @(posedge paint_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_write   <= '0;
      beat_read    <= '0;
      beat_count   <= '0;
      slot_enable  <= '0;
      color_enable <= 1'b0;
      out_stop     <= 1'b0;
    end else begin
      beat_write   <= beat_write_next;
      beat_count   <= beat_count_next;
      slot_enable  <= slot_enable_next;
      color_enable <= (beat_count_next != '0) | back_enable;
      out_stop     <= (32'(beat_count_next) >= STOP_LEVEL);
      if (transfer) begin
        beat_read <= beat_read_after;
      end

      // lock step of the slices, and the FIFO never overflows
      if (back_enable_d) begin
        assert (pix_valid == {4{pix_valid[0]}});
      end
      if (take) begin
        assert (beat_count != COUNT_W'(SLOTS));
        assert (slot_enable[beat_write]);
      end
      if (color_enable || back_enable_d || beat_count != '0) begin
        assert (color_enable == ((beat_count != '0) | back_enable_d));
      end
    end
  end

  always_ff @(posedge paint_clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (slot_enable[i]) begin
        slot_store[i] <= take_beat;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Color register
  // ---------------------------------------------------------------------------
  // A copy of the slot at beat_read, or of the beat being taken when the FIFO
  // holds nothing else. It reloads its own beat from the slot while color_ready
  // is low. color_ready selects between two values that do not depend on it,
  // so it reaches only the last mux ahead of the data inputs.
  logic [259:0] hold_beat;
  logic [259:0] next_beat;
  logic [259:0] color_next;

  assign hold_beat  = (beat_count != '0) ? slot_store[beat_read] : take_beat;
  assign next_beat  = (beat_count > COUNT_W'(1)) ? slot_store[beat_read_after] : take_beat;
  assign color_next = color_ready ? next_beat : hold_beat;

  always_ff @(posedge paint_clk or negedge rst_n) begin
    if (!rst_n) begin
      color_valid <= 1'b0;
      color_mask  <= 4'b0000;
    end else begin
      color_valid <= (beat_count_next != '0);
      if (color_enable) begin
        color_mask <= (beat_count_next != '0) ? color_next[259:256] : 4'b0000;
      end
    end
  end

  always_ff @(posedge paint_clk) begin
    if (color_enable) begin
      color_data <= color_next[255:0];
    end
  end

  assign out_idle = (lanes_count == '0) & (beat_count == '0);

endmodule
