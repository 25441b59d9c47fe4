// ---------------------------------------------------------------------------
// slice_sweep.sv
// Gradient sweep parameter: linear, radial and conical
// ---------------------------------------------------------------------------
module slice_sweep
  import pg_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               in_valid,
  input  logic               in_void,
  input  logic               in_ctx,
  input  logic signed [23:0] in_u,
  input  logic signed [23:0] in_v,

  // k5 and the low bits of k4 are not used by any sweep
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic signed [23:0] ctx0_k0,
  input  logic signed [23:0] ctx0_k1,
  input  logic signed [23:0] ctx0_k2,
  input  logic signed [23:0] ctx0_k3,
  input  logic signed [23:0] ctx0_k4,
  input  logic signed [23:0] ctx0_k5,
  input  logic [1:0]         ctx0_sweep,
  input  logic               ctx0_focal,
  input  logic signed [23:0] ctx1_k0,
  input  logic signed [23:0] ctx1_k1,
  input  logic signed [23:0] ctx1_k2,
  input  logic signed [23:0] ctx1_k3,
  input  logic signed [23:0] ctx1_k4,
  input  logic signed [23:0] ctx1_k5,
  input  logic [1:0]         ctx1_sweep,
  input  logic               ctx1_focal,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic               out_valid,
  output logic               out_void,
  output logic               out_ctx,
  output logic signed [31:0] out_t
);

  // ---------------------------------------------------------------------------
  // Pipeline positions
  // ---------------------------------------------------------------------------
  // Register n holds a pixel n edges after it was presented. Every product is
  // registered in carry-save form and resolved by the next stage. The square
  // root resolves the discriminant in its first stage and ends at the output
  // register. Focal and conical results take the root's addend at their own
  // stage, with a zero radicand.
  localparam logic [26:0] SQRT_CUT = 27'b010_1010_1010_1010_1010_0100_0100;

  function automatic int count_cuts();
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < 27; bit_index++) begin
      count += int'(SQRT_CUT[bit_index]);
    end
    return count;
  endfunction

  localparam int ROOT_START   = 3;
  localparam int RECIP_DONE   = 2 + RECIP_DEPTH;
  localparam int PRODUCT      = RECIP_DONE + 1;
  localparam int FOCAL_DONE   = PRODUCT + 1;
  localparam int ANGLE_DONE   = FOCAL_DONE + 3;
  localparam int TURNS        = ANGLE_DONE + 1;
  localparam int CONICAL_DONE = TURNS + 1;
  localparam int DEPTH        = ROOT_START + count_cuts() + 1;

  // partial-product rows
  localparam int WIDTH = 56;
  localparam int ROWS  = 24;
  localparam int PLAN_W = 4 * ROWS * WIDTH;

  localparam logic [PLAN_W-1:0] SCALE_PLAN        = plan(booth_present(24, 16), 10);
  localparam logic [PLAN_W-1:0] SQUARE_PLAN       = plan(square_present(19, 2), 22);
  localparam logic [PLAN_W-1:0] B_PLAN            = plan({ROWS{WIDTH'(40'hff_ffff_ffff)}}, 3);
  localparam logic [PLAN_W-1:0] C_PLAN            = plan({ROWS{WIDTH'(41'h1ff_ffff_ffff)}}, 3);
  localparam logic [PLAN_W-1:0] DISCRIMINANT_PLAN = plan(discriminant_present(), 17);
  localparam logic [PLAN_W-1:0] PRODUCT_PLAN      = plan(booth_present(28, 18), 11);
  localparam logic [PLAN_W-1:0] TURNS_PLAN        = plan(booth_present(18, 16), 10);

  // ---------------------------------------------------------------------------
  // Context decode
  // ---------------------------------------------------------------------------
  logic [DEPTH:1] valid_q;
  logic [DEPTH:1] void_q;
  logic [DEPTH:1] ctx_q;

  // Indexed by the context bit. Plain signals rather than functions of the
  // context ports, since some simulators miss a port change read inside a
  // function.
  logic [1:0] radial;
  logic [1:0] conical;
  logic [1:0] focal;

  assign radial  = {ctx1_sweep == 2'd1, ctx0_sweep == 2'd1};
  assign conical = {ctx1_sweep == 2'd2, ctx0_sweep == 2'd2};
  assign focal   = radial & {ctx1_focal, ctx0_focal};

  function automatic logic signed [23:0] pick(input logic ctx,
                                              input logic signed [23:0] value0,
                                              input logic signed [23:0] value1);
    return ctx ? value1 : value0;
  endfunction

  // ---------------------------------------------------------------------------
  // Stage 1: k0 u and the squares in carry-save form, magnitudes
  // ---------------------------------------------------------------------------
  // A square is formed from the one's complement magnitude m = x ^ sign as
  // m^2 + sign (2m + 1), so no negation runs ahead of the partial products.
  logic signed [15:0]         scale;
  logic signed [19:0]         u_coarse;
  logic signed [19:0]         v_coarse;
  logic [18:0]                u_ones;
  logic [18:0]                v_ones;
  logic [ROWS-1:0][WIDTH-1:0] scale_rows;
  logic [ROWS-1:0][WIDTH-1:0] square_rows;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][WIDTH-1:0]      scaled_pair;
  logic [1:0][WIDTH-1:0]      square_pair;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scale    = 16'(pick(in_ctx, ctx0_k0, ctx1_k0));
  assign u_coarse = in_u[23:4];
  assign v_coarse = in_v[23:4];
  assign u_ones   = u_coarse[18:0] ^ {19{u_coarse[19]}};
  assign v_ones   = v_coarse[18:0] ^ {19{v_coarse[19]}};

  always_comb begin
    logic [ROWS-1:0][WIDTH-1:0] u_rows;
    logic [ROWS-1:0][WIDTH-1:0] v_rows;

    scale_rows  = booth_rows(WIDTH'(in_u), 18'(scale), 24, 16);
    u_rows      = square_rows_of(27'(u_ones), u_coarse[19], 19);
    v_rows      = square_rows_of(27'(v_ones), v_coarse[19], 19);
    square_rows = '0;
    for (int row = 0; row < 11; row++) begin
      square_rows[row]      = u_rows[row];
      square_rows[row + 11] = v_rows[row];
    end
    scaled_pair = compress(scale_rows, SCALE_PLAN, 10);
    square_pair = compress(square_rows, SQUARE_PLAN, 22);
  end

  logic [1:0][39:0] scaled_1;
  logic [1:0][39:0] square_1;
  logic [23:0]      u_magnitude_1;
  logic [23:0]      v_magnitude_1;
  logic             u_negative_q [1:FOCAL_DONE];
  logic             v_negative_q [1:FOCAL_DONE];

  always_ff @(posedge clk) begin
    scaled_1      <= {scaled_pair[1][39:0], scaled_pair[0][39:0]};
    square_1      <= {square_pair[1][39:0], square_pair[0][39:0]};
    u_magnitude_1 <= 24'(add(WIDTH'(in_u ^ {24{in_u[23]}}), '0, in_u[23], 24));
    v_magnitude_1 <= 24'(add(WIDTH'(in_v ^ {24{in_v[23]}}), '0, in_v[23], 24));
  end

  // ---------------------------------------------------------------------------
  // Stage 2: b and c, conical minor and major
  // ---------------------------------------------------------------------------
  // b = (k0 u + k2 2^12) >> 12 and c = (u^2 + v^2 - k3 2^8) >> 8, each one
  // carry propagation from three rows.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][WIDTH-1:0] b_pair;
  logic [1:0][WIDTH-1:0] c_pair;
  logic [WIDTH-1:0]      b_full;
  logic [WIDTH-1:0]      c_full;
  logic [WIDTH-1:0]      major_less;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [27:0]    b;
  logic                  swap;

  always_comb begin
    logic [ROWS-1:0][WIDTH-1:0] rows;

    rows    = '0;
    rows[0] = WIDTH'(scaled_1[0]);
    rows[1] = WIDTH'(scaled_1[1]);
    rows[2] = WIDTH'({28'(pick(ctx_q[1], ctx0_k2, ctx1_k2)), 12'b0});
    b_pair  = compress(rows, B_PLAN, 3);
    rows[0] = WIDTH'(square_1[0]);
    rows[1] = WIDTH'(square_1[1]);
    rows[2] = WIDTH'(~{33'(pick(ctx_q[1], ctx0_k3, ctx1_k3)), 8'b0});
    c_pair  = compress(rows, C_PLAN, 3);
  end

  assign b_full     = add(b_pair[0], b_pair[1], 1'b0, 40);
  assign c_full     = add(c_pair[0], c_pair[1], 1'b1, 41);
  assign major_less = add(WIDTH'(u_magnitude_1), WIDTH'({~v_magnitude_1}), 1'b1, 24);
  assign b          = b_full[39:12];
  assign swap       = ~major_less[24];

  logic signed [27:0] b_2;
  logic signed [32:0] c_2;
  logic [23:0]        minor_2;
  logic [26:0]        divisor_2;
  logic               swap_q [2:FOCAL_DONE];

  // The reciprocal takes the major value for conical and b for focal pixels.
  // The focal s = b + |b| is 2b, whose reciprocal is b's with p one higher.
  always_ff @(posedge clk) begin
    b_2       <= b;
    c_2       <= c_full[40:8];
    minor_2   <= swap ? u_magnitude_1 : v_magnitude_1;
    divisor_2 <= conical[ctx_q[1]] ? 27'(swap ? v_magnitude_1 : u_magnitude_1) : b[26:0];
  end

  // ---------------------------------------------------------------------------
  // Stage 3: discriminant in carry-save form, shared operand
  // ---------------------------------------------------------------------------
  // D = b^2 + c 2^16 for a = -1 and b^2 + (~c + 1) 2^16 for a = +1. The c row
  // carries its sign inverted, and the constant row takes back the offset.
  logic [26:0]                b_ones;
  logic signed [32:0]         c_signed;
  logic                       negative_a;
  logic [ROWS-1:0][WIDTH-1:0] discriminant_rows;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][WIDTH-1:0]      discriminant_pair;
  /* verilator lint_on UNUSEDSIGNAL */

  assign negative_a = pick(ctx_q[2], ctx0_k4, ctx1_k4) < 0;
  assign b_ones     = b_2[26:0] ^ {27{b_2[27]}};
  assign c_signed   = negative_a ? c_2 : ~c_2;

  always_comb begin
    discriminant_rows     = square_rows_of(b_ones, b_2[27], 27);
    discriminant_rows[15] = WIDTH'({~c_signed[32], c_signed[31:0]}) << 16;
    discriminant_rows[16] = (WIDTH'(1) << 54) - (WIDTH'(1) << 48)
                          + (negative_a ? '0 : WIDTH'(1) << 16);
    discriminant_pair     = compress(discriminant_rows, DISCRIMINANT_PLAN, 17);
  end

  logic [1:0][53:0]   discriminant_3;
  logic signed [27:0] b_3;
  logic signed [27:0] operand_q [3:RECIP_DONE];

  always_ff @(posedge clk) begin
    b_3 <= b_2;
    if (radial[ctx_q[2]] & ~focal[ctx_q[2]]) begin
      discriminant_3 <= {discriminant_pair[1][53:0], discriminant_pair[0][53:0]};
    end else begin
      discriminant_3 <= '0;
    end
    if (focal[ctx_q[2]]) begin
      operand_q[3] <= clamp_c(c_2);
    end else begin
      operand_q[3] <= $signed({4'b0, minor_2});
    end
    for (int stage = 4; stage <= RECIP_DONE; stage++) begin
      operand_q[stage] <= operand_q[stage-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Shared reciprocal and product
  // ---------------------------------------------------------------------------
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]  recip_p;
  logic [16:0] recip_y;
  /* verilator lint_on UNUSEDSIGNAL */

  slice_recip #(
    .IN_W (27)
  ) u_recip (
    .clk   (clk),
    .in_n  (divisor_2),
    .out_p (recip_p),
    .out_y (recip_y)
  );

  // The reciprocal lies in [2^15, 2^16), so its two top bits are constants.
  logic [ROWS-1:0][WIDTH-1:0] product_rows;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][WIDTH-1:0]      product_pair;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    product_rows = booth_rows(WIDTH'(operand_q[RECIP_DONE]), {3'b001, recip_y[14:0]}, 28, 18);
    product_pair = compress(product_rows, PRODUCT_PLAN, 11);
  end

  logic [1:0][43:0] product_7;
  logic [4:0]       shift_7;

  always_ff @(posedge clk) begin
    product_7 <= {product_pair[1][43:0], product_pair[0][43:0]};
    shift_7   <= 5'(recip_p) + 5'(focal[ctx_q[RECIP_DONE]]);
  end

  // ---------------------------------------------------------------------------
  // Focal result and conical ratio
  // ---------------------------------------------------------------------------
  logic signed [43:0] product;
  logic signed [31:0] quotient;

  assign product  = 44'(add(WIDTH'(product_7[0]), WIDTH'(product_7[1]), 1'b0, 44));
  assign quotient = 32'(product >>> shift_7);

  logic [16:0] ratio_8;

  always_ff @(posedge clk) begin
    ratio_8 <= quotient[16] ? 17'd65536 : {1'b0, quotient[15:0]};
  end

  // ---------------------------------------------------------------------------
  // Conical angle and turns scale
  // ---------------------------------------------------------------------------
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0]        start;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [17:0] offset;

  assign start = pick(ctx_q[FOCAL_DONE], ctx0_k0, ctx1_k0);

  slice_atan u_atan (
    .clk           (clk),
    .in_ratio      (ratio_8),
    .in_swap       (swap_q[FOCAL_DONE]),
    .in_u_negative (u_negative_q[FOCAL_DONE]),
    .in_v_negative (v_negative_q[FOCAL_DONE]),
    .in_start      (start[15:0]),
    .out_offset    (offset)
  );

  logic signed [15:0]         turns_scale;
  logic [ROWS-1:0][WIDTH-1:0] turns_rows;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][WIDTH-1:0]      turns_pair;
  logic [33:0]                turns;
  /* verilator lint_on UNUSEDSIGNAL */

  assign turns_scale = 16'(pick(ctx_q[ANGLE_DONE], ctx0_k1, ctx1_k1));

  always_comb begin
    turns_rows = booth_rows(WIDTH'(offset), 18'(turns_scale), 18, 16);
    turns_pair = compress(turns_rows, TURNS_PLAN, 10);
  end

  logic [1:0][33:0] turns_12;

  always_ff @(posedge clk) begin
    turns_12 <= {turns_pair[1][33:0], turns_pair[0][33:0]};
  end

  assign turns = 34'(add(WIDTH'(turns_12[0]), WIDTH'(turns_12[1]), 1'b0, 34));

  // ---------------------------------------------------------------------------
  // Square root of the discriminant, plus b or a late result
  // ---------------------------------------------------------------------------
  // The root's first stage resolves the discriminant. A void pixel takes the
  // root's clear, so its sum is 0.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0] discriminant;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             entry_void;
  logic             load_focal;
  logic             load_conical;

  assign discriminant = add(WIDTH'(discriminant_3[0]), WIDTH'(discriminant_3[1]), 1'b0, 54);
  assign entry_void   = void_q[ROOT_START] | discriminant[53];
  assign load_focal   = focal[ctx_q[PRODUCT]] & ~void_q[PRODUCT];
  assign load_conical = conical[ctx_q[TURNS]] & ~void_q[TURNS];

  slice_isqrt #(
    .RAD_W        (54),
    .ADD_W        (32),
    .CUT          (SQRT_CUT),
    .LOAD_A_STAGE (FOCAL_DONE - ROOT_START),
    .LOAD_B_STAGE (CONICAL_DONE - ROOT_START)
  ) u_isqrt (
    .clk             (clk),
    .in_radicand     (discriminant[53:0]),
    .in_addend       (32'(b_3)),
    .in_clear        (entry_void),
    .in_load_a       (load_focal),
    .in_load_a_value (quotient),
    .in_load_b       (load_conical),
    .in_load_b_value (32'($signed(turns[33:8]))),
    .out_sum         (out_t)
  );

  // ---------------------------------------------------------------------------
  // Valid, void and context
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[DEPTH-1:1], in_valid};
    end
  end

  logic focal_miss;

  assign focal_miss = focal[ctx_q[2]] & (b_2[27] | (b_2 == '0));

  always_ff @(posedge clk) begin
    ctx_q           <= {ctx_q[DEPTH-1:1], in_ctx};
    u_negative_q[1] <= in_u[23];
    v_negative_q[1] <= in_v[23];
    swap_q[2]       <= swap;
    for (int stage = 2; stage <= FOCAL_DONE; stage++) begin
      u_negative_q[stage] <= u_negative_q[stage-1];
      v_negative_q[stage] <= v_negative_q[stage-1];
    end
    for (int stage = 3; stage <= FOCAL_DONE; stage++) begin
      swap_q[stage] <= swap_q[stage-1];
    end
    for (int stage = 1; stage <= DEPTH; stage++) begin
      if (stage == 1) begin
        void_q[stage] <= in_void;
      end else if (stage == 3) begin
        void_q[stage] <= void_q[stage-1] | focal_miss;
      end else if (stage == ROOT_START + 1) begin
        void_q[stage] <= entry_void;
      end else begin
        void_q[stage] <= void_q[stage-1];
      end
    end
  end

  assign out_valid = valid_q[DEPTH];
  assign out_void  = void_q[DEPTH];
  assign out_ctx   = ctx_q[DEPTH];

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------
  // Radix-4 Booth rows of a product, multiplicand of a_width and multiplier
  // of b_width bits (even). Row k is d a 4^k with the digit d in -2..2, a
  // negative row being the inverted multiple with a one in the negatives
  // row. Every row keeps a_width + 2 bits with its sign bit inverted, and the
  // last row takes the offsets back, so no row is sign extended.
  function automatic logic [ROWS-1:0][WIDTH-1:0] booth_rows(input logic [WIDTH-1:0] multiplicand,
                                                            input logic [17:0]      multiplier,
                                                            input int               a_width,
                                                            input int               b_width);
    logic [18:0]      digits;
    logic [WIDTH-1:0] multiple;
    logic [WIDTH-1:0] negatives;
    logic [WIDTH-1:0] offsets;
    logic [WIDTH-1:0] keep;
    logic             negative;
    logic             single;
    logic             double;

    booth_rows = '0;
    digits     = {multiplier, 1'b0};
    negatives  = '0;
    offsets    = '0;
    keep       = (WIDTH'(1) << (a_width + 2)) - WIDTH'(1);
    for (int k = 0; k < b_width / 2; k++) begin
      negative = digits[2*k+2];
      single   = digits[2*k+1] ^ digits[2*k];
      double   = (digits[2*k+2] & ~digits[2*k+1] & ~digits[2*k])
               | (~digits[2*k+2] & digits[2*k+1] & digits[2*k]);
      multiple = single ? multiplicand : (double ? multiplicand << 1 : '0);
      multiple = ((negative ? ~multiple : multiple) & keep) ^ (WIDTH'(1) << (a_width + 1));
      booth_rows[k]      = multiple << (2 * k);
      negatives[2 * k]   = negative;
      offsets            = offsets - (WIDTH'(1) << (a_width + 1 + 2 * k));
    end
    booth_rows[b_width/2]     = negatives;
    booth_rows[b_width/2 + 1] = offsets;
  endfunction

  // Rows of (x)^2 from the one's complement magnitude m of width m_width:
  // pair products m_i m_j (i < j) once, two triangle rows folded into each
  // row, then the diagonal and the sign (2m + 1) correction.
  function automatic logic [ROWS-1:0][WIDTH-1:0] square_rows_of(input logic [26:0] magnitude,
                                                                input logic        negative,
                                                                input int          m_width);
    logic [WIDTH-1:0] diagonal;
    int               half;

    square_rows_of = '0;
    diagonal       = '0;
    half           = m_width / 2;
    for (int i = 0; i < half; i++) begin
      square_rows_of[i] = (magnitude[i] ? (WIDTH'(magnitude) >> (i + 1)) << (2 * i + 2) : '0)
                        | (magnitude[i + half] ? (WIDTH'(magnitude) >> (i + half + 1))
                                                 << (2 * (i + half) + 2) : '0);
    end
    for (int i = 0; i < m_width; i++) begin
      diagonal[2 * i] = magnitude[i];
    end
    square_rows_of[half]     = diagonal;
    square_rows_of[half + 1] = negative ? WIDTH'({magnitude, 1'b1}) : '0;
  endfunction

  // Presence of each row bit of booth_rows: the multiple of row k spans
  // a_width + 2 bits from 2k, the negatives sit at even bits, and the last
  // row is the constant itself.
  function automatic logic [ROWS-1:0][WIDTH-1:0] booth_present(input int a_width,
                                                               input int b_width);
    logic [WIDTH-1:0] negatives;
    logic [WIDTH-1:0] offsets;

    booth_present = '0;
    negatives     = '0;
    offsets       = '0;
    for (int k = 0; k < b_width / 2; k++) begin
      booth_present[k] = ((WIDTH'(1) << (a_width + 2)) - WIDTH'(1)) << (2 * k);
      negatives[2 * k] = 1'b1;
      offsets          = offsets - (WIDTH'(1) << (a_width + 1 + 2 * k));
    end
    booth_present[b_width/2]     = negatives;
    booth_present[b_width/2 + 1] = offsets;
  endfunction

  // Presence of each row bit of square_rows_of, repeated at row offset
  function automatic logic [ROWS-1:0][WIDTH-1:0] square_present(input int m_width,
                                                                input int copies);
    logic [WIDTH-1:0] row;
    int               half;

    square_present = '0;
    half           = m_width / 2;
    for (int copy = 0; copy < copies; copy++) begin
      for (int i = 0; i < half; i++) begin
        row = '0;
        for (int j = i + 1; j < m_width; j++) begin
          row[i + j + 1] = 1'b1;
        end
        for (int j = i + half + 1; j < m_width; j++) begin
          row[i + half + j + 1] = 1'b1;
        end
        square_present[copy * (half + 2) + i] = row;
      end
      row = '0;
      for (int i = 0; i < m_width; i++) begin
        row[2 * i] = 1'b1;
      end
      square_present[copy * (half + 2) + half]     = row;
      square_present[copy * (half + 2) + half + 1] = (WIDTH'(1) << (m_width + 1)) - WIDTH'(1);
    end
  endfunction

  // Presence of the discriminant rows: the square of b, the c row and the
  // constant row with its one variable bit
  function automatic logic [ROWS-1:0][WIDTH-1:0] discriminant_present();
    discriminant_present     = square_present(27, 1);
    discriminant_present[15] = ((WIDTH'(1) << 49) - WIDTH'(1)) & ~((WIDTH'(1) << 16) - WIDTH'(1));
    discriminant_present[16] = (WIDTH'(1) << 54) - (WIDTH'(1) << 48) + (WIDTH'(1) << 16);
  endfunction

  // Plan of a 3:2 reduction of the first count rows, taken three at a time in
  // order so the tree fills level by level. From the constant presence of
  // every bit it marks, per group of three rows, the full adder columns, the
  // columns whose two bits pass on unchanged because the carry row has room
  // there, and the presence of the first and third row. Columns with two bits
  // and no room take a half adder.
  function automatic logic [PLAN_W-1:0] plan(input logic [ROWS-1:0][WIDTH-1:0] present,
                                              input int                         count);
    logic [3*ROWS-1:0][WIDTH-1:0] mask;
    logic [2:0][WIDTH-1:0]        group;
    logic [WIDTH-1:0]             adders;
    logic [WIDTH-1:0]             passes;
    logic                         carry_in;
    int                           bits;

    plan           = '0;
    mask           = '0;
    mask[ROWS-1:0] = present;
    for (int j = 0; j < count - 2; j++) begin
      group    = {mask[3 * j + 2], mask[3 * j + 1], mask[3 * j]};
      adders   = '0;
      passes   = '0;
      carry_in = 1'b0;
      for (int column = 0; column < WIDTH; column++) begin
        bits           = int'(group[0][column]) + int'(group[1][column]) + int'(group[2][column]);
        adders[column] = (bits == 3) | ((bits == 2) & carry_in);
        passes[column] = (bits == 2) & ~carry_in;
        carry_in       = adders[column];
      end
      plan[4 * j * WIDTH +: WIDTH]       = adders;
      plan[(4 * j + 1) * WIDTH +: WIDTH] = passes;
      plan[(4 * j + 2) * WIDTH +: WIDTH] = group[0];
      plan[(4 * j + 3) * WIDTH +: WIDTH] = group[2];
      mask[count + 2 * j]     = group[0] | group[1] | group[2];
      mask[count + 2 * j + 1] = (adders << 1) | passes;
    end
  endfunction

  // 3:2 reduction of the first count rows to a sum and a carry row after a
  // plan. A passed column keeps the first present bit in the sum row and the
  // other in the carry row.
  function automatic logic [1:0][WIDTH-1:0] compress(input logic [ROWS-1:0][WIDTH-1:0]   rows,
                                                     input logic [PLAN_W-1:0]            steps,
                                                     input int                           count);
    logic [3*ROWS-1:0][WIDTH-1:0] queue;
    logic [WIDTH-1:0]             adders;
    logic [WIDTH-1:0]             passes;
    logic [WIDTH-1:0]             first;
    logic [WIDTH-1:0]             second;

    queue           = '0;
    queue[ROWS-1:0] = rows;
    for (int j = 0; j < count - 2; j++) begin
      adders = steps[4 * j * WIDTH +: WIDTH];
      passes = steps[(4 * j + 1) * WIDTH +: WIDTH];
      first  = (queue[3 * j] & steps[(4 * j + 2) * WIDTH +: WIDTH])
             | (queue[3 * j + 1] & ~steps[(4 * j + 2) * WIDTH +: WIDTH]);
      second = (queue[3 * j + 2] & steps[(4 * j + 3) * WIDTH +: WIDTH])
             | (queue[3 * j + 1] & ~steps[(4 * j + 3) * WIDTH +: WIDTH]);
      queue[count + 2 * j]     = ((queue[3 * j] ^ queue[3 * j + 1] ^ queue[3 * j + 2]) & ~passes)
                               | (first & passes);
      queue[count + 2 * j + 1] = ((((queue[3 * j] & queue[3 * j + 1])
                                  | (queue[3 * j] & queue[3 * j + 2])
                                  | (queue[3 * j + 1] & queue[3 * j + 2])) & adders) << 1)
                               | (second & passes);
    end
    return {queue[3 * count - 5], queue[3 * count - 6]};
  endfunction

  // Brent-Kung sum of the low width bits of two rows and a carry, the carry
  // out landing at bit width. Stages with slack use it, since it takes about
  // half the cells of the default adder.
  function automatic logic [WIDTH-1:0] add(input logic [WIDTH-1:0] left,
                                           input logic [WIDTH-1:0] right,
                                           input logic             carry,
                                           input int               width);
    logic [WIDTH-1:0] generated;
    logic [WIDTH-1:0] propagated;
    logic [WIDTH-1:0] half_sum;
    int               top;

    half_sum      = left ^ right;
    propagated    = half_sum;
    generated     = left & right;
    generated[0]  = generated[0] | (propagated[0] & carry);
    top           = 1;
    for (int distance = 1; distance < width; distance = distance * 2) begin
      top = distance;
      for (int i = 2 * distance - 1; i < width; i = i + 2 * distance) begin
        generated[i]  = generated[i] | (propagated[i] & generated[i - distance]);
        propagated[i] = propagated[i] & propagated[i - distance];
      end
    end
    for (int distance = top; distance >= 1; distance = distance / 2) begin
      for (int i = 3 * distance - 1; i < width; i = i + 2 * distance) begin
        generated[i]  = generated[i] | (propagated[i] & generated[i - distance]);
        propagated[i] = propagated[i] & propagated[i - distance];
      end
    end
    add        = '0;
    add[0]     = half_sum[0] ^ carry;
    for (int i = 1; i < width; i++) begin
      add[i] = half_sum[i] ^ generated[i - 1];
    end
    add[width] = generated[width - 1];
  endfunction

  // c saturated to 28 bits, out of range when its top six bits differ
  function automatic logic signed [27:0] clamp_c(input logic signed [32:0] value);
    if (value[32:27] != {6{value[32]}}) begin
      return {value[32], {27{~value[32]}}};
    end
    return value[27:0];
  endfunction

endmodule
