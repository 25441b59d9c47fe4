// ---------------------------------------------------------------------------
// slice_recip.sv
// Pipelined 16-bit reciprocal, seed table and one Newton step
// ---------------------------------------------------------------------------
module slice_recip #(
  parameter int IN_W = 40
) (
  input  logic            clk,
  input  logic [IN_W-1:0] in_n,
  output logic [5:0]      out_p,
  output logic [16:0]     out_y
);

  localparam int NORM_W = 2 ** $clog2(IN_W < 16 ? 16 : IN_W);
  localparam int LEVELS = $clog2(NORM_W);

  // ---------------------------------------------------------------------------
  // Stage 1: leading zeros
  // ---------------------------------------------------------------------------
  // An input of 0 gives a determinate but meaningless result, which every
  // caller discards.
  logic [NORM_W-1:0] padded;
  logic [LEVELS-1:0] zeros;

  assign padded = NORM_W'(in_n) << (NORM_W - IN_W);

  // Leading zeros by a tree of block counts, so the shifter sees its whole
  // distance at once. Block b of a level covers 2^level bits, the highest
  // block first.
  always_comb begin
    logic [NORM_W-1:0]             block_zero;
    logic [NORM_W-1:0][LEVELS-1:0] block_count;

    for (int b = 0; b < NORM_W; b++) begin
      block_zero[b]  = ~padded[NORM_W - 1 - b];
      block_count[b] = '0;
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int b = 0; b < (NORM_W >> (level + 1)); b++) begin
        block_count[b] = block_zero[2 * b] ? block_count[2 * b + 1] | (LEVELS'(1) << level)
                                            : block_count[2 * b];
        block_zero[b]  = block_zero[2 * b] & block_zero[2 * b + 1];
      end
    end
    zeros = block_count[0];
  end

  // The count is registered ahead of the shifter and the seed table. The
  // perspective's divisor comes from the stepper on a long, heavily loaded
  // net, which leaves too little of the cycle for all three.
  logic [IN_W-1:0]   number_1;
  logic [LEVELS-1:0] zeros_1;

  always_ff @(posedge clk) begin
    number_1 <= in_n;
    zeros_1  <= zeros;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: normalize and seed
  // ---------------------------------------------------------------------------
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NORM_W-1:0] normal;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]        seed;

  assign normal = (NORM_W'(number_1) << (NORM_W - IN_W)) << zeros_1;

  slice_recip_seed u_seed (
    .index (normal[NORM_W-2 -: 6]),
    .seed  (seed)
  );

  logic [5:0]  p_2;
  logic [14:0] mantissa_2;
  logic [9:0]  seed_2;

  always_ff @(posedge clk) begin
    p_2        <= 6'(IN_W - 1) - 6'(zeros_1);
    mantissa_2 <= normal[NORM_W-2 -: 15];
    seed_2     <= seed;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: n * y0
  // ---------------------------------------------------------------------------
  // t = n * y0 >> 9 lies within 2^16 +- 528 for every seed, so its low 11
  // bits, read as signed, are t - 2^16 exactly.
  localparam int WIDTH  = 32;
  localparam int ROWS   = 10;
  localparam int PLAN_W = 4 * ROWS * WIDTH;

  localparam logic [PLAN_W-1:0] NY_PLAN      = plan(booth_present(17, 12), 8);
  localparam logic [PLAN_W-1:0] REFINED_PLAN = plan(refined_present(), 10);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][WIDTH-1:0] ny_pair;
  logic [WIDTH-1:0]      ny;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    ny_pair = compress(booth_rows(WIDTH'({1'b1, mantissa_2}), 18'(seed_2), 17, 12), NY_PLAN, 8);
    ny      = add(ny_pair[0], ny_pair[1], 1'b0, 20);
  end

  logic [5:0]  p_3;
  logic [9:0]  seed_3;
  logic [10:0] t_offset_3;

  always_ff @(posedge clk) begin
    p_3        <= p_2;
    seed_3     <= seed_2;
    t_offset_3 <= ny[19:9];
  end

  // ---------------------------------------------------------------------------
  // Stage 4: y = y0 * (2^17 - t) >> 10
  // ---------------------------------------------------------------------------
  // 2^17 - t = 2^16 + ~offset + 1, so the Newton step is one product and two
  // shifted copies of y0. The result lies in [2^15, 2^16).
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][WIDTH-1:0] refined_pair;
  logic [WIDTH-1:0]      refined;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    logic [ROWS-1:0][WIDTH-1:0] rows;

    rows         = booth_rows(WIDTH'({1'b0, seed_3}), 18'($signed(~t_offset_3)), 11, 12);
    rows[8]      = WIDTH'({seed_3, 16'b0});
    rows[9]      = WIDTH'(seed_3);
    refined_pair = compress(rows, REFINED_PLAN, 10);
    refined      = add(refined_pair[0], refined_pair[1], 1'b0, 26);
  end

  always_ff @(posedge clk) begin
    out_p <= p_3;
    out_y <= {1'b0, refined[25:10]};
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

  // Presence of the Newton step rows: the product rows, y0 2^16 and y0
  function automatic logic [ROWS-1:0][WIDTH-1:0] refined_present();
    refined_present    = booth_present(11, 12);
    refined_present[8] = ((WIDTH'(1) << 26) - WIDTH'(1)) & ~((WIDTH'(1) << 16) - WIDTH'(1));
    refined_present[9] = (WIDTH'(1) << 10) - WIDTH'(1);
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

endmodule
