// ---------------------------------------------------------------------------
// slice_perspective.sv
// Perspective divide and saturation to s7.16
// ---------------------------------------------------------------------------
module slice_perspective
  import pg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_ctx,
  // U and V below 2^-16 are dropped
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0] in_u,
  input  logic [39:0] in_v,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [39:0] in_divisor,
  input  logic        in_w_positive,
  input  logic        ctx0_projective,
  input  logic        ctx1_projective,
  output logic        out_valid,
  output logic        out_void,
  output logic        out_ctx,
  output logic [23:0] out_u,
  output logic [23:0] out_v
);

  // ---------------------------------------------------------------------------
  // Reciprocal and matching delay
  // ---------------------------------------------------------------------------
  logic [5:0]  recip_p;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] recip_y;
  /* verilator lint_on UNUSEDSIGNAL */

  slice_recip #(
    .IN_W (40)
  ) u_recip (
    .clk   (clk),
    .in_n  (in_divisor),
    .out_p (recip_p),
    .out_y (recip_y)
  );

  logic projective;

  assign projective = in_ctx ? ctx1_projective : ctx0_projective;

  logic        valid_delay      [RECIP_DEPTH];
  logic        ctx_delay        [RECIP_DEPTH];
  logic        projective_delay [RECIP_DEPTH];
  logic        void_delay       [RECIP_DEPTH];
  logic [31:0] u_delay          [RECIP_DEPTH];
  logic [31:0] v_delay          [RECIP_DEPTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < RECIP_DEPTH; i++) begin
        valid_delay[i] <= 1'b0;
      end
    end else begin
      valid_delay[0] <= in_valid;
      for (int i = 1; i < RECIP_DEPTH; i++) begin
        valid_delay[i] <= valid_delay[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    ctx_delay[0]        <= in_ctx;
    projective_delay[0] <= projective;
    void_delay[0]       <= projective & ~in_w_positive;
    u_delay[0]          <= in_u[39:8];
    v_delay[0]          <= in_v[39:8];
    for (int i = 1; i < RECIP_DEPTH; i++) begin
      ctx_delay[i]        <= ctx_delay[i-1];
      projective_delay[i] <= projective_delay[i-1];
      void_delay[i]       <= void_delay[i-1];
      u_delay[i]          <= u_delay[i-1];
      v_delay[i]          <= v_delay[i-1];
    end
  end

  logic        valid_r;
  logic        ctx_r;
  logic        projective_r;
  logic        void_r;
  logic [31:0] u_r;
  logic [31:0] v_r;

  assign valid_r      = valid_delay[RECIP_DEPTH-1];
  assign ctx_r        = ctx_delay[RECIP_DEPTH-1];
  assign projective_r = projective_delay[RECIP_DEPTH-1];
  assign void_r       = void_delay[RECIP_DEPTH-1];
  assign u_r          = u_delay[RECIP_DEPTH-1];
  assign v_r          = v_delay[RECIP_DEPTH-1];

  // ---------------------------------------------------------------------------
  // Products
  // ---------------------------------------------------------------------------
  // The reciprocal lies in [2^15, 2^16), so its two top bits are constants.
  // The products are U >> 12 and V >> 12 times y, below 2^43 in magnitude,
  // registered in carry-save form.
  localparam int WIDTH  = 56;
  localparam int ROWS   = 12;
  localparam int PLAN_W = 4 * ROWS * WIDTH;

  localparam logic [PLAN_W-1:0] PRODUCT_PLAN = plan(booth_present(28, 18), 11);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][WIDTH-1:0] u_pair;
  logic [1:0][WIDTH-1:0] v_pair;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    u_pair = compress(booth_rows(WIDTH'($signed(u_r[31:4])), {3'b001, recip_y[14:0]}, 28, 18),
                      PRODUCT_PLAN, 11);
    v_pair = compress(booth_rows(WIDTH'($signed(v_r[31:4])), {3'b001, recip_y[14:0]}, 28, 18),
                      PRODUCT_PLAN, 11);
  end

  logic               valid_2;
  logic               ctx_2;
  logic               projective_2;
  logic               void_2;
  logic [5:0]         shift_2;
  logic [31:0]        fit_mask_2;
  logic [23:0]        u_affine_2;
  logic [23:0]        v_affine_2;
  logic [1:0][43:0]   u_product_2;
  logic [1:0][43:0]   v_product_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_r;
    end
  end

  always_ff @(posedge clk) begin
    ctx_2        <= ctx_r;
    projective_2 <= projective_r;
    void_2       <= void_r;
    shift_2      <= recip_p;
    for (int i = 0; i < 32; i++) begin
      fit_mask_2[i] <= (6'(i) >= recip_p);
    end
    u_affine_2   <= saturate(44'($signed(u_r)));
    v_affine_2   <= saturate(44'($signed(v_r)));
    u_product_2  <= {u_pair[1][43:0], u_pair[0][43:0]};
    v_product_2  <= {v_pair[1][43:0], v_pair[0][43:0]};
  end

  // ---------------------------------------------------------------------------
  // Shift and saturate
  // ---------------------------------------------------------------------------
  // The result is the product times 2^12 shifted right by p. It fits s7.16
  // when the product bits from 11 + p upward are all equal, which a
  // thermometer mask of p, formed a stage early, tests beside the shifter.
  logic signed [43:0] u_product;
  logic signed [43:0] v_product;
  logic signed [55:0] u_scaled;
  logic signed [55:0] v_scaled;
  logic [23:0]        u_shifted;
  logic [23:0]        v_shifted;
  logic               u_fits;
  logic               v_fits;

  assign u_product = 44'(add(WIDTH'(u_product_2[0]), WIDTH'(u_product_2[1]), 1'b0, 44));
  assign v_product = 44'(add(WIDTH'(v_product_2[0]), WIDTH'(v_product_2[1]), 1'b0, 44));
  assign u_scaled  = {u_product, 12'b0};
  assign v_scaled  = {v_product, 12'b0};
  assign u_shifted = 24'(u_scaled >>> shift_2);
  assign v_shifted = 24'(v_scaled >>> shift_2);
  assign u_fits    = ~|((u_product[42:11] ^ u_product[43:12]) & fit_mask_2);
  assign v_fits    = ~|((v_product[42:11] ^ v_product[43:12]) & fit_mask_2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    out_ctx  <= ctx_2;
    out_void <= void_2;
    if (void_2) begin
      out_u <= '0;
      out_v <= '0;
    end else if (!projective_2) begin
      out_u <= u_affine_2;
      out_v <= v_affine_2;
    end else begin
      out_u <= u_fits ? u_shifted : (u_product[43] ? 24'h80_0000 : 24'h7f_ffff);
      out_v <= v_fits ? v_shifted : (v_product[43] ? 24'h80_0000 : 24'h7f_ffff);
    end
  end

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

  function automatic logic [23:0] saturate(input logic [43:0] value);
    if (&value[43:23] || ~|value[43:23]) begin
      return value[23:0];
    end
    return value[43] ? 24'h80_0000 : 24'h7f_ffff;
  endfunction

endmodule
