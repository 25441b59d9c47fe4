// ---------------------------------------------------------------------------
// slice_sweep.sv
// Gradient sweep parameter: linear, radial and conical
// ---------------------------------------------------------------------------
module slice_sweep (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               in_valid,
  input  logic               in_void,
  input  logic               in_ctx,
  input  logic signed [23:0] in_u,
  input  logic signed [23:0] in_v,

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

  output logic               out_valid,
  output logic               out_void,
  output logic               out_ctx,
  output logic signed [31:0] out_t
);

  // ---------------------------------------------------------------------------
  // Pipeline positions
  // ---------------------------------------------------------------------------
  // Register n holds a pixel n edges after it was presented. The square root
  // takes the discriminant straight from the stage 3 registers.
  localparam logic [27:0] SQRT_CUT = 28'b1010_1010_1010_1010_1001_0010_0100;

  function automatic int count_cuts();
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < 28; bit_index++) begin
      count += int'(SQRT_CUT[bit_index]);
    end
    return count;
  endfunction

  localparam int SQRT_DONE  = 3 + count_cuts();
  localparam int RECIP_DONE = SQRT_DONE + pg_pkg::RECIP_DEPTH;
  localparam int RATIO_DONE = RECIP_DONE + 2;
  localparam int ATAN_DONE  = RATIO_DONE + 1;
  localparam int DEPTH      = ATAN_DONE + 2;

  // ---------------------------------------------------------------------------
  // Per-pixel context selection
  // ---------------------------------------------------------------------------
  logic [DEPTH:1] valid_q;
  logic [DEPTH:1] void_q;
  logic [DEPTH:1] ctx_q;

  function automatic logic signed [23:0] pick(input logic ctx,
                                              input logic signed [23:0] value0,
                                              input logic signed [23:0] value1);
    return ctx ? value1 : value0;
  endfunction

  function automatic logic is_radial(input logic ctx);
    return (ctx ? ctx1_sweep : ctx0_sweep) == 2'd1;
  endfunction

  function automatic logic is_conical(input logic ctx);
    return (ctx ? ctx1_sweep : ctx0_sweep) == 2'd2;
  endfunction

  function automatic logic is_focal(input logic ctx);
    return is_radial(ctx) & (ctx ? ctx1_focal : ctx0_focal);
  endfunction

  // ---------------------------------------------------------------------------
  // Stage 1: dot product and square partial sums, conical octant
  // ---------------------------------------------------------------------------
  logic signed [11:0] u_high;
  logic signed [12:0] u_low;
  logic signed [11:0] v_high;
  logic signed [12:0] v_low;

  assign u_high = in_u[23:12];
  assign u_low  = $signed({1'b0, in_u[11:0]});
  assign v_high = in_v[23:12];
  assign v_low  = $signed({1'b0, in_v[11:0]});

  logic signed [23:0] u_scale;
  logic signed [23:0] v_scale;

  assign u_scale = pick(in_ctx, ctx0_k0, ctx1_k0);
  assign v_scale = pick(in_ctx, ctx0_k1, ctx1_k1);

  logic [23:0] u_magnitude;
  logic [23:0] v_magnitude;
  logic        swap;

  assign u_magnitude = in_u[23] ? 24'(-in_u) : in_u;
  assign v_magnitude = in_v[23] ? 24'(-in_v) : in_v;
  assign swap        = v_magnitude > u_magnitude;

  logic signed [36:0] dot_high_1;
  logic signed [37:0] dot_low_1;
  logic signed [36:0] square_high_1;
  logic signed [37:0] square_low_1;
  logic [23:0]        minor_1;
  logic [23:0]        major_1;
  logic [RECIP_DONE+1:1] swap_q;
  logic [RECIP_DONE+1:1] u_negative_q;
  logic [RECIP_DONE+1:1] v_negative_q;

  always_ff @(posedge clk) begin
    dot_high_1    <= 37'(u_scale) * 37'(u_high) + 37'(v_scale) * 37'(v_high);
    dot_low_1     <= 38'(u_scale) * 38'(u_low) + 38'(v_scale) * 38'(v_low);
    square_high_1 <= 37'(in_u) * 37'(u_high) + 37'(in_v) * 37'(v_high);
    square_low_1  <= 38'(in_u) * 38'(u_low) + 38'(in_v) * 38'(v_low);
    minor_1       <= swap ? u_magnitude : v_magnitude;
    major_1       <= swap ? v_magnitude : u_magnitude;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: b and c, or the conical operands
  // ---------------------------------------------------------------------------
  logic signed [28:0] b;
  logic signed [32:0] c;

  assign b = 29'(((50'(dot_high_1) <<< 12) + 50'(dot_low_1)
                  + (50'(pick(ctx_q[1], ctx0_k2, ctx1_k2)) <<< 20)) >>> 20);
  assign c = 33'(((50'(square_high_1) <<< 12) + 50'(square_low_1)
                  - (50'(pick(ctx_q[1], ctx0_k3, ctx1_k3)) <<< 16)) >>> 16);

  // The ratio uses the minor value normalized with the major one, so its
  // product needs a fixed shift only.
  logic [31:0] major_norm;
  logic [31:0] minor_norm;
  logic [23:0] major_nonzero;

  always_comb begin
    major_norm = {major_1, 8'b0};
    minor_norm = {minor_1, 8'b0};
    if (major_norm[31:16] == '0) begin
      major_norm = major_norm << 16;
      minor_norm = minor_norm << 16;
    end
    if (major_norm[31:24] == '0) begin
      major_norm = major_norm << 8;
      minor_norm = minor_norm << 8;
    end
    if (major_norm[31:28] == '0) begin
      major_norm = major_norm << 4;
      minor_norm = minor_norm << 4;
    end
    if (major_norm[31:30] == '0) begin
      major_norm = major_norm << 2;
      minor_norm = minor_norm << 2;
    end
    if (major_norm[31] == 1'b0) begin
      minor_norm = minor_norm << 1;
    end
  end

  assign major_nonzero = (major_1 == '0) ? 24'd1 : major_1;

  logic signed [28:0] b_2;
  logic signed [32:0] c_2;

  always_ff @(posedge clk) begin
    if (is_conical(ctx_q[1])) begin
      b_2 <= $signed({5'b0, major_nonzero});
      c_2 <= $signed({9'b0, minor_norm[31:8]});
    end else begin
      b_2 <= b;
      c_2 <= c;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: b * b and a * c partial products
  // ---------------------------------------------------------------------------
  logic signed [23:0] a_value;
  logic signed [36:0] ac_low;

  assign a_value = pick(ctx_q[2], ctx0_k4, ctx1_k4);
  assign ac_low  = 37'((41'(a_value) * 41'($signed({1'b0, c_2[15:0]}))) >>> 4);

  logic signed [43:0] b_square_high_3;
  logic signed [43:0] b_square_low_3;
  logic signed [40:0] ac_high_3;
  logic signed [36:0] ac_low_3;
  logic signed [28:0] b_3;

  // Only radial pixels keep their products, so the square root of the other
  // sweeps sees zero and leaves b unchanged.
  always_ff @(posedge clk) begin
    b_3 <= b_2;
    if (is_radial(ctx_q[2])) begin
      b_square_high_3 <= 44'(b_2) * 44'($signed(b_2[28:14]));
      b_square_low_3  <= 44'(b_2) * 44'($signed({1'b0, b_2[13:0]}));
      ac_high_3       <= 41'(a_value) * 41'($signed(c_2[32:16]));
      ac_low_3        <= ac_low;
    end else begin
      b_square_high_3 <= '0;
      b_square_low_3  <= '0;
      ac_high_3       <= '0;
      ac_low_3        <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Square root of the discriminant, plus b
  // ---------------------------------------------------------------------------
  // Only the sign and the low 56 bits matter, since a valid discriminant is below 2^55
  logic signed [56:0] discriminant;

  assign discriminant = (57'(b_square_high_3) <<< 14) + 57'(b_square_low_3)
                      - (57'(ac_high_3) <<< 12) - 57'(ac_low_3);

  logic signed [29:0] s_sum;

  slice_isqrt #(
    .RAD_W (56),
    .ADD_W (29),
    .CUT   (SQRT_CUT)
  ) u_isqrt (
    .clk         (clk),
    .in_radicand (discriminant[55:0]),
    .in_addend   (b_3),
    .out_sum     (s_sum)
  );

  // c and the conical operand ride beside the square root
  logic signed [32:0] c_q [3:SQRT_DONE];

  always_ff @(posedge clk) begin
    c_q[3] <= c_2;
    for (int stage = 4; stage <= SQRT_DONE; stage++) begin
      c_q[stage] <= c_q[stage-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Shared reciprocal: s for focal radial, the major value for conical
  // ---------------------------------------------------------------------------
  logic        s_positive;
  logic        use_recip;
  logic [28:0] recip_in;

  assign s_positive = ~s_sum[29] & (s_sum[28:0] != '0);
  assign use_recip  = is_focal(ctx_q[SQRT_DONE]) | is_conical(ctx_q[SQRT_DONE]);
  assign recip_in   = (use_recip & s_positive) ? s_sum[28:0] : 29'd1;

  logic [5:0]  recip_p;
  logic [24:0] recip_y;

  slice_recip #(
    .IN_W (29)
  ) u_recip (
    .clk   (clk),
    .in_n  (recip_in),
    .out_p (recip_p),
    .out_y (recip_y)
  );

  logic signed [32:0] operand_q [SQRT_DONE+1:RECIP_DONE];

  always_ff @(posedge clk) begin
    operand_q[SQRT_DONE+1] <= use_recip ? c_q[SQRT_DONE] : 33'(s_sum);
    for (int stage = SQRT_DONE + 2; stage <= RECIP_DONE; stage++) begin
      operand_q[stage] <= operand_q[stage-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Shared multiply: s * k5, c * y1, minor * y1, b * 1
  // ---------------------------------------------------------------------------
  logic signed [24:0] factor;
  logic [5:0]         shift;

  always_comb begin
    if (is_focal(ctx_q[RECIP_DONE]) | is_conical(ctx_q[RECIP_DONE])) begin
      factor = $signed(recip_y);
    end else if (is_radial(ctx_q[RECIP_DONE])) begin
      factor = 25'(pick(ctx_q[RECIP_DONE], ctx0_k5, ctx1_k5));
    end else begin
      factor = 25'sd65536;
    end
    shift = is_focal(ctx_q[RECIP_DONE]) ? recip_p + 6'd8 : 6'd16;
  end

  logic signed [45:0] product_high;
  logic signed [45:0] product_low;
  logic [5:0]         shift_1;

  always_ff @(posedge clk) begin
    product_high <= 46'(operand_q[RECIP_DONE]) * 46'($signed(factor[24:12]));
    product_low  <= 46'(operand_q[RECIP_DONE]) * 46'($signed({1'b0, factor[11:0]}));
    shift_1      <= shift;
  end

  logic signed [57:0] product;
  logic signed [31:0] product_shifted;

  assign product         = (58'(product_high) <<< 12) + 58'(product_low);
  assign product_shifted = 32'(product >>> shift_1);

  logic signed [31:0] t_q [RATIO_DONE:ATAN_DONE+1];

  always_ff @(posedge clk) begin
    t_q[RATIO_DONE] <= product_shifted;
    for (int stage = RATIO_DONE + 1; stage <= ATAN_DONE + 1; stage++) begin
      t_q[stage] <= t_q[stage-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Conical angle and turns scale
  // ---------------------------------------------------------------------------
  logic signed [24:0] offset;

  slice_atan u_atan (
    .clk           (clk),
    .in_ratio      (product[47:31]),
    .in_swap       (swap_q[RECIP_DONE+1]),
    .in_u_negative (u_negative_q[RECIP_DONE+1]),
    .in_v_negative (v_negative_q[RECIP_DONE+1]),
    .in_start      (pick(ctx_q[RECIP_DONE+1], ctx0_k0, ctx1_k0)),
    .out_offset    (offset)
  );

  logic signed [23:0] scale;
  logic signed [36:0] turns_high;
  logic signed [37:0] turns_low;

  assign scale = pick(ctx_q[ATAN_DONE], ctx0_k1, ctx1_k1);

  always_ff @(posedge clk) begin
    turns_high <= 37'(offset) * 37'($signed(scale[23:12]));
    turns_low  <= 38'(offset) * 38'($signed({1'b0, scale[11:0]}));
  end

  logic signed [31:0] turns;

  assign turns = 32'(((50'(turns_high) <<< 12) + 50'(turns_low)) >>> 16);

  // ---------------------------------------------------------------------------
  // Output
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (void_q[DEPTH-1]) begin
      out_t <= '0;
    end else if (is_conical(ctx_q[DEPTH-1])) begin
      out_t <= turns;
    end else begin
      out_t <= t_q[ATAN_DONE+1];
    end
  end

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

  logic negative_discriminant;
  logic focal_miss;

  assign negative_discriminant = is_radial(ctx_q[3]) & discriminant[56];
  assign focal_miss            = is_focal(ctx_q[SQRT_DONE]) & ~s_positive;

  always_ff @(posedge clk) begin
    ctx_q        <= {ctx_q[DEPTH-1:1], in_ctx};
    swap_q       <= {swap_q[RECIP_DONE:1], swap};
    u_negative_q <= {u_negative_q[RECIP_DONE:1], in_u[23]};
    v_negative_q <= {v_negative_q[RECIP_DONE:1], in_v[23]};
    for (int stage = 1; stage <= DEPTH; stage++) begin
      if (stage == 1) begin
        void_q[stage] <= in_void;
      end else if (stage == 4) begin
        void_q[stage] <= void_q[stage-1] | negative_discriminant;
      end else if (stage == SQRT_DONE + 1) begin
        void_q[stage] <= void_q[stage-1] | focal_miss;
      end else begin
        void_q[stage] <= void_q[stage-1];
      end
    end
  end

  assign out_valid = valid_q[DEPTH];
  assign out_void  = void_q[DEPTH];
  assign out_ctx   = ctx_q[DEPTH];

endmodule
