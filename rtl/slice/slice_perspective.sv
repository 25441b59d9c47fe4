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
  // The products are U >> 12 and V >> 12 times y, below 2^43 in magnitude.
  logic signed [16:0] factor;

  assign factor = $signed({2'b01, recip_y[14:0]});

  logic               valid_2;
  logic               ctx_2;
  logic               projective_2;
  logic               void_2;
  logic [5:0]         shift_2;
  logic [31:0]        fit_mask_2;
  logic [23:0]        u_affine_2;
  logic [23:0]        v_affine_2;
  logic signed [43:0] u_product_2;
  logic signed [43:0] v_product_2;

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
    u_product_2  <= $signed(u_r[31:4]) * factor;
    v_product_2  <= $signed(v_r[31:4]) * factor;
  end

  // ---------------------------------------------------------------------------
  // Shift and saturate
  // ---------------------------------------------------------------------------
  // The result is the product times 2^12 shifted right by p. It fits s7.16
  // when the product bits from 11 + p upward are all equal, which a
  // thermometer mask of p, formed a stage early, tests beside the shifter.
  logic signed [55:0] u_scaled;
  logic signed [55:0] v_scaled;
  logic [23:0]        u_shifted;
  logic [23:0]        v_shifted;
  logic               u_fits;
  logic               v_fits;

  assign u_scaled  = {u_product_2, 12'b0};
  assign v_scaled  = {v_product_2, 12'b0};
  assign u_shifted = 24'(u_scaled >>> shift_2);
  assign v_shifted = 24'(v_scaled >>> shift_2);
  assign u_fits    = ~|((u_product_2[42:11] ^ u_product_2[43:12]) & fit_mask_2);
  assign v_fits    = ~|((v_product_2[42:11] ^ v_product_2[43:12]) & fit_mask_2);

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
      out_u <= u_fits ? u_shifted : (u_product_2[43] ? 24'h80_0000 : 24'h7f_ffff);
      out_v <= v_fits ? v_shifted : (v_product_2[43] ? 24'h80_0000 : 24'h7f_ffff);
    end
  end

  function automatic logic [23:0] saturate(input logic [43:0] value);
    if (&value[43:23] || ~|value[43:23]) begin
      return value[23:0];
    end
    return value[43] ? 24'h80_0000 : 24'h7f_ffff;
  endfunction

endmodule
