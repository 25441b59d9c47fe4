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
  // Register n holds a pixel n edges after it was presented. The square root
  // starts from the discriminant register and ends at the output register.
  // Focal and conical results take the root's addend at their own stage,
  // with a zero radicand.
  localparam logic [26:0] SQRT_CUT = 27'b010_1010_1010_1010_1010_0100_1000;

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
  localparam int ANGLE_DONE   = PRODUCT + 3;
  localparam int CONICAL_DONE = ANGLE_DONE + 1;
  localparam int DEPTH        = ROOT_START + count_cuts() + 1;

  // ---------------------------------------------------------------------------
  // Context decode
  // ---------------------------------------------------------------------------
  logic [DEPTH:1] valid_q;
  logic [DEPTH:1] void_q;
  logic [DEPTH:1] ctx_q;

  function automatic logic is_radial(input logic ctx);
    return (ctx ? ctx1_sweep : ctx0_sweep) == 2'd1;
  endfunction

  function automatic logic is_conical(input logic ctx);
    return (ctx ? ctx1_sweep : ctx0_sweep) == 2'd2;
  endfunction

  function automatic logic is_focal(input logic ctx);
    return is_radial(ctx) & (ctx ? ctx1_focal : ctx0_focal);
  endfunction

  function automatic logic signed [23:0] pick(input logic ctx,
                                              input logic signed [23:0] value0,
                                              input logic signed [23:0] value1);
    return ctx ? value1 : value0;
  endfunction

  // ---------------------------------------------------------------------------
  // Stage 1: scaled u, squares, magnitudes
  // ---------------------------------------------------------------------------
  logic signed [15:0] scale;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [39:0] scaled_u;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [19:0] u_coarse;
  logic signed [19:0] v_coarse;

  assign scale    = 16'(pick(in_ctx, ctx0_k0, ctx1_k0));
  assign scaled_u = scale * in_u;
  assign u_coarse = in_u[23:4];
  assign v_coarse = in_v[23:4];

  // A square is formed from the one's complement magnitude m = x ^ sign as
  // m^2 + sign (2m + 1), so no negation runs ahead of the partial products.
  logic [18:0] u_ones;
  logic [18:0] v_ones;

  assign u_ones = u_coarse[18:0] ^ {19{u_coarse[19]}};
  assign v_ones = v_coarse[18:0] ^ {19{v_coarse[19]}};

  logic signed [27:0] scaled_u_1;
  logic [38:0]        u_square_1;
  logic [38:0]        v_square_1;
  logic [23:0]        u_magnitude_1;
  logic [23:0]        v_magnitude_1;
  logic               u_negative_q [1:PRODUCT];
  logic               v_negative_q [1:PRODUCT];

  always_ff @(posedge clk) begin
    scaled_u_1    <= scaled_u[39:12];
    u_square_1    <= 39'(square(27'(u_ones)) + (u_coarse[19] ? 54'({u_ones, 1'b1}) : '0));
    v_square_1    <= 39'(square(27'(v_ones)) + (v_coarse[19] ? 54'({v_ones, 1'b1}) : '0));
    u_magnitude_1 <= in_u[23] ? 24'(-in_u) : in_u;
    v_magnitude_1 <= in_v[23] ? 24'(-in_v) : in_v;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: b and c, conical minor and major
  // ---------------------------------------------------------------------------
  logic signed [27:0] b;
  logic signed [32:0] c;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [39:0]        square_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               swap;

  assign b          = scaled_u_1 + 28'(pick(ctx_q[1], ctx0_k2, ctx1_k2));
  assign square_sum = u_square_1 + v_square_1;
  assign c          = $signed({1'b0, square_sum[39:8]}) - 33'(pick(ctx_q[1], ctx0_k3, ctx1_k3));
  assign swap       = v_magnitude_1 > u_magnitude_1;

  logic signed [27:0] b_2;
  logic signed [32:0] c_2;
  logic [23:0]        minor_2;
  logic [26:0]        divisor_2;
  logic               swap_q [2:PRODUCT];

  // The reciprocal takes the major value for conical and b for focal pixels.
  // The focal s = b + |b| is 2b, whose reciprocal is b's with p one higher.
  always_ff @(posedge clk) begin
    b_2       <= b;
    c_2       <= c;
    minor_2   <= swap ? u_magnitude_1 : v_magnitude_1;
    divisor_2 <= is_conical(ctx_q[1]) ? 27'(swap ? v_magnitude_1 : u_magnitude_1) : b[26:0];
  end

  // ---------------------------------------------------------------------------
  // Stage 3: discriminant, shared operand
  // ---------------------------------------------------------------------------
  // D = b^2 + c 2^16 for a = -1, b^2 + (~c + 1) 2^16 for a = +1
  logic [26:0]        b_ones;
  logic signed [32:0] c_signed;
  logic [53:0]        discriminant;
  logic               negative_a;

  assign negative_a   = pick(ctx_q[2], ctx0_k4, ctx1_k4) < 0;
  assign b_ones       = b_2[26:0] ^ {27{b_2[27]}};
  assign c_signed     = negative_a ? c_2 : ~c_2;
  assign discriminant = square(b_ones)
                      + (b_2[27] ? 54'({b_ones, 1'b1}) : '0)
                      + (54'(c_signed) << 16)
                      + (negative_a ? '0 : 54'(1) << 16);

  logic signed [53:0] discriminant_3;
  logic signed [27:0] b_3;
  logic signed [27:0] operand_q [3:RECIP_DONE];

  always_ff @(posedge clk) begin
    b_3 <= b_2;
    if (is_radial(ctx_q[2]) & ~is_focal(ctx_q[2])) begin
      discriminant_3 <= discriminant;
    end else begin
      discriminant_3 <= '0;
    end
    if (is_focal(ctx_q[2])) begin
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
  logic signed [16:0] factor;

  assign factor = $signed({2'b01, recip_y[14:0]});

  logic signed [43:0] product_6;
  logic [4:0]         shift_6;

  always_ff @(posedge clk) begin
    product_6 <= operand_q[RECIP_DONE] * factor;
    shift_6   <= 5'(recip_p) + 5'(is_focal(ctx_q[RECIP_DONE]));
  end

  // ---------------------------------------------------------------------------
  // Focal result, conical ratio and angle
  // ---------------------------------------------------------------------------
  logic signed [31:0] quotient;
  logic [16:0]        ratio;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0]        start;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [17:0] offset;

  assign quotient = 32'(product_6 >>> shift_6);
  assign ratio    = quotient[16] ? 17'd65536 : {1'b0, quotient[15:0]};
  assign start    = pick(ctx_q[PRODUCT], ctx0_k0, ctx1_k0);

  slice_atan u_atan (
    .clk           (clk),
    .in_ratio      (ratio),
    .in_swap       (swap_q[PRODUCT]),
    .in_u_negative (u_negative_q[PRODUCT]),
    .in_v_negative (v_negative_q[PRODUCT]),
    .in_start      (start[15:0]),
    .out_offset    (offset)
  );

  logic signed [15:0] turns_scale;
  logic signed [33:0] turns;

  assign turns_scale = 16'(pick(ctx_q[ANGLE_DONE], ctx0_k1, ctx1_k1));
  assign turns       = offset * turns_scale;

  // ---------------------------------------------------------------------------
  // Square root of the discriminant, plus b or a late result
  // ---------------------------------------------------------------------------
  // Void pixels enter with a zero radicand and a zero addend, so the sum is 0.
  logic        entry_void;
  logic [53:0] radicand;
  logic [31:0] addend;
  logic        load_focal;
  logic        load_conical;

  assign entry_void   = void_q[ROOT_START] | discriminant_3[53];
  assign radicand     = entry_void ? '0 : discriminant_3;
  assign addend       = entry_void ? '0 : 32'(b_3);
  assign load_focal   = is_focal(ctx_q[PRODUCT]) & ~void_q[PRODUCT];
  assign load_conical = is_conical(ctx_q[ANGLE_DONE]) & ~void_q[ANGLE_DONE];

  slice_isqrt #(
    .RAD_W        (54),
    .ADD_W        (32),
    .CUT          (SQRT_CUT),
    .LOAD_A_STAGE (FOCAL_DONE - ROOT_START),
    .LOAD_B_STAGE (CONICAL_DONE - ROOT_START)
  ) u_isqrt (
    .clk             (clk),
    .in_radicand     (radicand),
    .in_addend       (addend),
    .in_load_a       (load_focal),
    .in_load_a_value (quotient),
    .in_load_b       (load_conical),
    .in_load_b_value (32'(turns >>> 8)),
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

  assign focal_miss = is_focal(ctx_q[2]) & (b_2[27] | (b_2 == '0));

  always_ff @(posedge clk) begin
    ctx_q <= {ctx_q[DEPTH-1:1], in_ctx};
    u_negative_q[1] <= in_u[23];
    v_negative_q[1] <= in_v[23];
    swap_q[2]       <= swap;
    for (int stage = 2; stage <= PRODUCT; stage++) begin
      u_negative_q[stage] <= u_negative_q[stage-1];
      v_negative_q[stage] <= v_negative_q[stage-1];
    end
    for (int stage = 3; stage <= PRODUCT; stage++) begin
      swap_q[stage] <= swap_q[stage-1];
    end
    for (int stage = 1; stage <= DEPTH; stage++) begin
      if (stage == 1) begin
        void_q[stage] <= in_void;
      end else if (stage == ROOT_START) begin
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

  // m^2 as a sum of partial-product rows, each pair product taken once
  function automatic logic [53:0] square(input logic [26:0] magnitude);
    logic [53:0] sum;
    sum = '0;
    for (int i = 0; i < 27; i++) begin
      sum = sum + ((54'(magnitude[i]) << (2 * i))
                   | (magnitude[i] ? 54'(magnitude >> (i + 1)) << (2 * i + 2) : '0));
    end
    return sum;
  endfunction

  function automatic logic signed [27:0] clamp_c(input logic signed [32:0] value);
    if (value > 33'sd134217727) begin
      return 28'sd134217727;
    end
    if (value < -33'sd134217728) begin
      return -28'sd134217728;
    end
    return 28'(value);
  endfunction

endmodule
