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
  // enable two edges ahead), so it rises while three entries are still free.
  localparam int LANES_DEPTH = 64;
  localparam int LANES_W     = $clog2(LANES_DEPTH);
  localparam int FIFO_DEPTH  = 4;
  localparam int FIFO_W      = $clog2(FIFO_DEPTH + 1);
  localparam int POINTER_W   = $clog2(FIFO_DEPTH);
  localparam int STOP_LEVEL  = FIFO_DEPTH - 3;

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

  assign take_lanes = lanes_store[lanes_read];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      take_mask[k]             = (k[1:0] <= take_lanes);
      take_data[64*k +: 64]    = pix_data[k] & {64{take_mask[k]}};
    end
  end

  // ---------------------------------------------------------------------------
  // Output FIFO and color register
  // ---------------------------------------------------------------------------
  logic [259:0]         fifo_store [FIFO_DEPTH];
  logic [POINTER_W-1:0] fifo_write;
  logic [POINTER_W-1:0] fifo_read;
  logic [FIFO_W-1:0]    fifo_count;
  logic [FIFO_W-1:0]    fifo_count_next;
  logic                 out_free;
  logic                 fifo_pop;
  logic                 bypass;
  logic                 fifo_push;

  assign out_free  = ~color_valid | color_ready;
  assign fifo_pop  = out_free & (fifo_count != '0);
  assign bypass    = out_free & (fifo_count == '0) & take;
  assign fifo_push = take & ~bypass;

  // out_stop is the registered copy of color_ready that reaches the enables
  assign fifo_count_next = fifo_count + FIFO_W'(fifo_push) - FIFO_W'(fifo_pop);

  always_ff @(posedge paint_clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write  <= '0;
      fifo_read   <= '0;
      fifo_count  <= '0;
      color_valid <= 1'b0;
      color_mask  <= 4'b0000;
      out_stop    <= 1'b0;
    end else begin
      if (fifo_push) begin
        fifo_write <= (fifo_write == POINTER_W'(FIFO_DEPTH - 1)) ? '0 : fifo_write + POINTER_W'(1);
      end
      if (fifo_pop) begin
        fifo_read <= (fifo_read == POINTER_W'(FIFO_DEPTH - 1)) ? '0 : fifo_read + POINTER_W'(1);
      end
      fifo_count <= fifo_count_next;
      if (out_free) begin
        color_valid <= fifo_pop | bypass;
      end
      if (fifo_pop) begin
        color_mask <= fifo_store[fifo_read][259:256];
      end else if (bypass) begin
        color_mask <= take_mask;
      end
      out_stop <= (32'(fifo_count_next) >= STOP_LEVEL);

      // lock step of the slices, and the FIFO never overflows
      if (back_enable_d) begin
        assert (pix_valid == {4{pix_valid[0]}});
      end
      if (fifo_push) begin
        assert (fifo_count != FIFO_W'(FIFO_DEPTH));
      end
    end
  end

  always_ff @(posedge paint_clk) begin
    if (fifo_push) begin
      fifo_store[fifo_write] <= {take_mask, take_data};
    end
    if (fifo_pop) begin
      color_data <= fifo_store[fifo_read][255:0];
    end else if (bypass) begin
      color_data <= take_data;
    end
  end

  assign out_idle = (lanes_count == '0) & (fifo_count == '0) & ~color_valid;

endmodule
