// ---------------------------------------------------------------------------
// gen_lane_start.sv
// Record registers, lane start and slice setup bus
// ---------------------------------------------------------------------------
module gen_lane_start #(
  parameter int RAMP_BANKS = 16
) (
  input  logic                paint_clk,
  input  logic                rst_n,

  // record words from the paint stores
  input  logic                fetch_word_valid,
  input  logic [1:0]          fetch_word_index,
  input  logic [1:0][63:0]    store_rdata,

  // sequence from the span control
  input  logic [11:0]         span_x,
  input  logic [11:0]         span_y,
  input  logic                row_u,
  input  logic                row_w,
  input  logic                row_v,
  input  logic                setup_control,
  input  logic                setup_steps,
  input  logic                setup_gradient,
  input  logic                setup_start,
  input  logic                setup_ctx,
  output logic [3:0]          record_cost,

  // setup bus, one copy per slice
  output logic [3:0]          setup_valid,
  output logic [3:0]          setup_ctx_out,
  output logic [3:0][1:0]     setup_addr,
  output logic [3:0][119:0]   setup_data
);

  // ---------------------------------------------------------------------------
  // Record registers
  // ---------------------------------------------------------------------------
  // Loaded straight from the SRAM outputs. Read k of a fetch returns store 0
  // word {0,1,3,2}[k] and store 1 word {7,4,5,6}[k].
  logic [63:0] word0;
  logic [63:0] word1;
  logic [63:0] word2;
  logic [63:0] word3;
  logic [31:0] m22;
  logic [23:0] k0;
  logic [23:0] k1;
  logic [23:0] k2;
  logic [23:0] k3;
  logic [23:0] k4;
  logic [23:0] k5;
  logic [7:0]  control;
  logic [3:0]  cost;

  always_ff @(posedge paint_clk) begin
    if (fetch_word_valid) begin
      case (fetch_word_index)
        2'd0: begin
          word0   <= store_rdata[0];
          k5      <= store_rdata[1][23:0];
          control <= store_rdata[1][39:32];
          cost    <= store_rdata[1][43:40];
        end
        2'd1: begin
          word1 <= store_rdata[0];
          m22   <= store_rdata[1][31:0];
          k0    <= store_rdata[1][55:32];
        end
        2'd2: begin
          word3 <= store_rdata[0];
          k1    <= store_rdata[1][23:0];
          k2    <= store_rdata[1][55:32];
        end
        default: begin
          word2 <= store_rdata[0];
          k3    <= store_rdata[1][23:0];
          k4    <= store_rdata[1][55:32];
        end
      endcase
    end
  end

  assign record_cost = cost;

  logic [31:0] m00;
  logic [31:0] m01;
  logic [31:0] m02;
  logic [31:0] m10;
  logic [31:0] m11;
  logic [31:0] m12;
  logic [31:0] m20;
  logic [31:0] m21;

  assign m00 = word0[31:0];
  assign m01 = word0[63:32];
  assign m02 = word1[31:0];
  assign m10 = word1[63:32];
  assign m11 = word2[31:0];
  assign m12 = word2[63:32];
  assign m20 = word3[31:0];
  assign m21 = word3[63:32];

  // ---------------------------------------------------------------------------
  // Row products, stage 1
  // ---------------------------------------------------------------------------
  // Lane k of a row (a, b, c) starts at ((a*X2 + b*Y2) >> 1) + c + k*a with
  // X2 = 2x + 1 and Y2 = 2y + 1. The sum is kept modulo 2^41, whose bits
  // 40:1 are the 40-bit start. Rows go U, W, V on consecutive cycles.
  localparam int SUM_W = 41;

  logic [31:0]      row_a;
  logic [31:0]      row_b;
  logic [31:0]      row_c;
  logic [12:0]      x2;
  logic [12:0]      y2;
  logic [SUM_W-1:0] a_ext;
  logic [SUM_W-1:0] b_ext;
  logic [SUM_W-1:0] c_ext;

  // The row select is taken from local flops, because the span control
  // decodes row_w and row_v from its phase count and that decode, fanned out
  // over 96 select bits, was the worst placed path. W always follows U and V
  // follows W, so each select is the previous cycle's row flag.
  logic select_w;
  logic select_v;

  always_ff @(posedge paint_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_w <= 1'b0;
      select_v <= 1'b0;
    end else begin
      select_w <= row_u;
      select_v <= select_w;

      if (select_w || row_w) begin
        assert (select_w == row_w);
      end
      if (select_v || row_v) begin
        assert (select_v == row_v);
      end
    end
  end

  // One-hot copies of the select, one per four bits of each row. A single
  // select flop with its buffer tree took 1.5 ns of the stage-1 path.
  localparam int COPIES = 8;

  logic [COPIES-1:0] pick_u_copy;
  logic [COPIES-1:0] pick_w_copy;
  logic [COPIES-1:0] pick_v_copy;

  for (genvar c = 0; c < COPIES; c++) begin : g_pick
    pg_copy_reg #(.RESET_VALUE(1'b1)) u_pick_u (
      .clk (paint_clk), .rst_n (rst_n), .d (~row_u & ~select_w), .q (pick_u_copy[c])
    );
    pg_copy_reg u_pick_w (
      .clk (paint_clk), .rst_n (rst_n), .d (row_u), .q (pick_w_copy[c])
    );
    pg_copy_reg u_pick_v (
      .clk (paint_clk), .rst_n (rst_n), .d (select_w), .q (pick_v_copy[c])
    );
  end

  always_ff @(posedge paint_clk) begin
    if (rst_n) begin
      assert (pick_w_copy[0] == select_w && pick_v_copy[0] == select_v);
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_row
    localparam int C = i / (32 / COPIES);

    assign row_a[i] = (m20[i] & pick_w_copy[C]) | (m10[i] & pick_v_copy[C]) | (m00[i] & pick_u_copy[C]);
    assign row_b[i] = (m21[i] & pick_w_copy[C]) | (m11[i] & pick_v_copy[C]) | (m01[i] & pick_u_copy[C]);
    assign row_c[i] = (m22[i] & pick_w_copy[C]) | (m12[i] & pick_v_copy[C]) | (m02[i] & pick_u_copy[C]);
  end

  assign x2    = {span_x, 1'b1};
  assign y2    = {span_y, 1'b1};
  assign a_ext = SUM_W'(signed'(row_a));
  assign b_ext = SUM_W'(signed'(row_b));
  assign c_ext = SUM_W'(signed'(row_c));

  // Stage 1 reduces the products a*X2 and b*Y2, taken as radix-4 Booth digits
  // (seven rows each, with their negation bits in one row per product), and
  // the row 2c to a sum and a carry vector: six 3:2 levels, no carry
  // propagation.
  function automatic logic [SUM_W-1:0] csa_sum(
    input logic [SUM_W-1:0] x,
    input logic [SUM_W-1:0] y,
    input logic [SUM_W-1:0] z
  );
    return x ^ y ^ z;
  endfunction

  function automatic logic [SUM_W-1:0] csa_carry(
    input logic [SUM_W-1:0] x,
    input logic [SUM_W-1:0] y,
    input logic [SUM_W-1:0] z
  );
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // digit j of X2 from bits 2j+1, 2j and 2j-1, shifted by 2j; the row holds
  // the multiple inverted when negative, and the +1 goes to the negation row
  function automatic logic [SUM_W-1:0] booth_row(
    input logic [SUM_W-1:0] multiplicand,
    input logic [2:0]       bits,
    input int               shift
  );
    logic             one;
    logic             two;
    logic             negative;
    logic [SUM_W-1:0] multiple;
    one      = bits[1] ^ bits[0];
    two      = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    negative = bits[2] & ~(bits[1] & bits[0]);
    multiple = one ? multiplicand : (two ? (multiplicand << 1) : '0);
    return (negative ? ~multiple : multiple) << shift;
  endfunction

  function automatic logic booth_negative(input logic [2:0] bits);
    return bits[2] & ~(bits[1] & bits[0]);
  endfunction

  logic [14:0]            x2_bits;
  logic [14:0]            y2_bits;
  logic [SUM_W-1:0]       x2_negative;
  logic [SUM_W-1:0]       y2_negative;
  logic [16:0][SUM_W-1:0] rows0;
  logic [11:0][SUM_W-1:0] rows1;
  logic [7:0][SUM_W-1:0]  rows2;
  logic [5:0][SUM_W-1:0]  rows3;
  logic [3:0][SUM_W-1:0]  rows4;
  logic [2:0][SUM_W-1:0]  rows5;

  assign x2_bits = {1'b0, x2, 1'b0};
  assign y2_bits = {1'b0, y2, 1'b0};

  always_comb begin
    x2_negative = '0;
    y2_negative = '0;
    for (int j = 0; j < 7; j++) begin
      x2_negative[2*j] = booth_negative(x2_bits[2*j +: 3]);
      y2_negative[2*j] = booth_negative(y2_bits[2*j +: 3]);
    end
  end

  for (genvar j = 0; j < 7; j++) begin : g_booth
    assign rows0[j]     = booth_row(a_ext, x2_bits[2*j +: 3], 2 * j);
    assign rows0[7 + j] = booth_row(b_ext, y2_bits[2*j +: 3], 2 * j);
  end
  assign rows0[14] = x2_negative;
  assign rows0[15] = y2_negative;
  assign rows0[16] = c_ext << 1;

  for (genvar g = 0; g < 5; g++) begin : g_level1
    assign rows1[2*g]     = csa_sum(rows0[3*g], rows0[3*g+1], rows0[3*g+2]);
    assign rows1[2*g + 1] = csa_carry(rows0[3*g], rows0[3*g+1], rows0[3*g+2]);
  end
  assign rows1[10] = rows0[15];
  assign rows1[11] = rows0[16];

  for (genvar g = 0; g < 4; g++) begin : g_level2
    assign rows2[2*g]     = csa_sum(rows1[3*g], rows1[3*g+1], rows1[3*g+2]);
    assign rows2[2*g + 1] = csa_carry(rows1[3*g], rows1[3*g+1], rows1[3*g+2]);
  end

  for (genvar g = 0; g < 2; g++) begin : g_level3
    assign rows3[2*g]     = csa_sum(rows2[3*g], rows2[3*g+1], rows2[3*g+2]);
    assign rows3[2*g + 1] = csa_carry(rows2[3*g], rows2[3*g+1], rows2[3*g+2]);
  end
  assign rows3[4] = rows2[6];
  assign rows3[5] = rows2[7];

  for (genvar g = 0; g < 2; g++) begin : g_level4
    assign rows4[2*g]     = csa_sum(rows3[3*g], rows3[3*g+1], rows3[3*g+2]);
    assign rows4[2*g + 1] = csa_carry(rows3[3*g], rows3[3*g+1], rows3[3*g+2]);
  end

  assign rows5[0] = csa_sum(rows4[0], rows4[1], rows4[2]);
  assign rows5[1] = csa_carry(rows4[0], rows4[1], rows4[2]);
  assign rows5[2] = rows4[3];

  // Lane k adds k*2a: one more 3:2 level for lanes 1 and 2, so that stage 2
  // holds only the carry propagation. Lane 3 adds 6a as 2a + 4a, merged with
  // the last row of level 4, which keeps it at the depth of lanes 1 and 2.
  logic [SUM_W-1:0]      tree_sum;
  logic [SUM_W-1:0]      tree_carry;
  logic [SUM_W-1:0]      twice_a;
  logic [SUM_W-1:0]      four_a;
  logic [SUM_W-1:0]      six_sum;
  logic [SUM_W-1:0]      six_carry;
  logic [SUM_W-1:0]      lane3_sum;
  logic [SUM_W-1:0]      lane3_carry;
  logic [3:0][SUM_W-1:0] save_sum;
  logic [3:0][SUM_W-1:0] save_carry;
  logic [3:0][SUM_W-1:0] lane_sum_q;
  logic [3:0][SUM_W-1:0] lane_carry_q;

  assign tree_sum   = csa_sum(rows5[0], rows5[1], rows5[2]);
  assign tree_carry = csa_carry(rows5[0], rows5[1], rows5[2]);
  assign twice_a    = a_ext << 1;
  assign four_a     = a_ext << 2;

  assign six_sum     = csa_sum(rows4[3], twice_a, four_a);
  assign six_carry   = csa_carry(rows4[3], twice_a, four_a);
  assign lane3_sum   = csa_sum(rows5[0], rows5[1], six_sum);
  assign lane3_carry = csa_carry(rows5[0], rows5[1], six_sum);

  assign save_sum[0]   = tree_sum;
  assign save_carry[0] = tree_carry;
  assign save_sum[1]   = csa_sum(tree_sum, tree_carry, twice_a);
  assign save_carry[1] = csa_carry(tree_sum, tree_carry, twice_a);
  assign save_sum[2]   = csa_sum(tree_sum, tree_carry, four_a);
  assign save_carry[2] = csa_carry(tree_sum, tree_carry, four_a);
  assign save_sum[3]   = csa_sum(lane3_sum, lane3_carry, six_carry);
  assign save_carry[3] = csa_carry(lane3_sum, lane3_carry, six_carry);

  always_ff @(posedge paint_clk) begin
    if (row_u || select_w || select_v) begin
      lane_sum_q   <= save_sum;
      lane_carry_q <= save_carry;
    end
  end

  // ---------------------------------------------------------------------------
  // Row sums, stage 2
  // ---------------------------------------------------------------------------
  // Each sum is a Kogge-Stone tree. The area script turns a plain sum, or
  // the same tree without the keep, into a ripple chain that misses the cycle
  // once placed, so every prefix level is kept as a net.
  localparam int LEVELS = $clog2(SUM_W);

  (* keep *) logic [3:0][LEVELS:0][SUM_W-1:0] carry_generate;
  (* keep *) logic [3:0][LEVELS:0][SUM_W-1:0] carry_propagate;
  logic [3:0][SUM_W-1:0]                      half_sum;
  logic [3:0][SUM_W-1:0]                      total;
  logic [3:0][39:0]                           lane_sum;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    assign half_sum[k]           = lane_sum_q[k] ^ lane_carry_q[k];
    assign carry_generate[k][0]  = lane_sum_q[k] & lane_carry_q[k];
    assign carry_propagate[k][0] = half_sum[k];

    // prefix levels, span 2^level
    for (genvar level = 1; level <= LEVELS; level++) begin : g_level
      localparam int DISTANCE = 1 << (level - 1);

      for (genvar i = 0; i < SUM_W; i++) begin : g_bit
        if (i >= DISTANCE) begin : g_merge
          assign carry_generate[k][level][i] = carry_generate[k][level-1][i]
                                             | (carry_propagate[k][level-1][i]
                                                & carry_generate[k][level-1][i-DISTANCE]);
        end else begin : g_pass
          assign carry_generate[k][level][i] = carry_generate[k][level-1][i];
        end

        // only bits at 2*DISTANCE and above are read by the next level
        if (i >= 2 * DISTANCE) begin : g_span
          assign carry_propagate[k][level][i] = carry_propagate[k][level-1][i]
                                              & carry_propagate[k][level-1][i-DISTANCE];
        end else begin : g_hold
          assign carry_propagate[k][level][i] = carry_propagate[k][level-1][i];
        end
      end
    end

    assign total[k]    = half_sum[k] ^ {carry_generate[k][LEVELS][SUM_W-2:0], 1'b0};
    assign lane_sum[k] = total[k][SUM_W-1:1];
  end

  logic [3:0][39:0] lane_u;
  logic [3:0][39:0] lane_w;

  // stage 2 holds U while W is selected, and W while V is selected
  always_ff @(posedge paint_clk) begin
    if (select_w) begin
      lane_u <= lane_sum;
    end
    if (select_v) begin
      lane_w <= lane_sum;
    end
  end

  // ---------------------------------------------------------------------------
  // Setup bus
  // ---------------------------------------------------------------------------
  // With 8 banks only ramps 0 and 1 exist, and control bit 5 is cleared so
  // that the ramp number is control bit 4.
  logic [7:0]   control_out;
  logic [119:0] steps_word;
  logic [119:0] gradient_word;
  logic [119:0] control_word;

  assign control_out   = (RAMP_BANKS == 8) ? (control & 8'hDF) : control;
  assign steps_word    = {40'(signed'({m20, 2'b00})),
                          40'(signed'({m10, 2'b00})),
                          40'(signed'({m00, 2'b00}))};
  assign gradient_word = {k4, k3, k2, k1, k0};
  assign control_word  = {88'd0, control_out, k5};

  always_ff @(posedge paint_clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_valid <= '0;
    end else begin
      setup_valid <= {4{setup_control | setup_steps | setup_gradient | setup_start}};
    end
  end

  always_ff @(posedge paint_clk) begin
    for (int s = 0; s < 4; s++) begin
      if (setup_start) begin
        setup_addr[s] <= 2'd3;
        setup_data[s] <= {lane_w[s], lane_sum[s], lane_u[s]};
      end else if (setup_gradient) begin
        setup_addr[s] <= 2'd1;
        setup_data[s] <= gradient_word;
      end else if (setup_steps) begin
        setup_addr[s] <= 2'd0;
        setup_data[s] <= steps_word;
      end else if (setup_control) begin
        setup_addr[s] <= 2'd2;
        setup_data[s] <= control_word;
      end
      setup_ctx_out[s] <= setup_ctx;
    end
  end

endmodule
