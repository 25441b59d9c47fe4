// ---------------------------------------------------------------------------
// slice_recip.sv
// Pipelined reciprocal, seed table and one Newton step
// ---------------------------------------------------------------------------
module slice_recip #(
  parameter int IN_W = 40
) (
  input  logic            clk,
  input  logic [IN_W-1:0] in_n,
  output logic [5:0]      out_p,
  output logic [24:0]     out_y
);

  localparam int NORM_W = 64;

  // ---------------------------------------------------------------------------
  // Stage 1: normalize
  // ---------------------------------------------------------------------------
  logic [NORM_W-1:0] norm;
  logic [5:0]        zeros;

  always_comb begin
    norm  = '0;
    norm[NORM_W-1 -: IN_W] = in_n;
    zeros = '0;
    if (norm[63:32] == '0) begin
      norm     = norm << 32;
      zeros[5] = 1'b1;
    end
    if (norm[63:48] == '0) begin
      norm     = norm << 16;
      zeros[4] = 1'b1;
    end
    if (norm[63:56] == '0) begin
      norm     = norm << 8;
      zeros[3] = 1'b1;
    end
    if (norm[63:60] == '0) begin
      norm     = norm << 4;
      zeros[2] = 1'b1;
    end
    if (norm[63:62] == '0) begin
      norm     = norm << 2;
      zeros[1] = 1'b1;
    end
    if (norm[63] == 1'b0) begin
      norm     = norm << 1;
      zeros[0] = 1'b1;
    end
  end

  logic [5:0]  p_1;
  logic [23:0] n_1;

  always_ff @(posedge clk) begin
    p_1 <= 6'(IN_W - 1) - zeros;
    n_1 <= norm[NORM_W-1 -: 24];
  end

  // ---------------------------------------------------------------------------
  // Stage 2: seed
  // ---------------------------------------------------------------------------
  logic [15:0] seed;

  slice_recip_seed u_seed (
    .index (n_1[22:16]),
    .seed  (seed)
  );

  logic [5:0]  p_2;
  logic [23:0] n_2;
  logic [15:0] y0_2;

  always_ff @(posedge clk) begin
    p_2  <= p_1;
    n_2  <= n_1;
    y0_2 <= seed;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: n * y0 partial products
  // ---------------------------------------------------------------------------
  logic [5:0]  p_3;
  logic [15:0] y0_3;
  logic [27:0] ny_high_3;
  logic [27:0] ny_low_3;

  always_ff @(posedge clk) begin
    p_3       <= p_2;
    y0_3      <= y0_2;
    ny_high_3 <= n_2[23:12] * y0_2;
    ny_low_3  <= n_2[11:0] * y0_2;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: error term
  // ---------------------------------------------------------------------------
  logic [24:0] ny_scaled;

  assign ny_scaled = 25'(({ny_high_3, 12'b0} + {12'b0, ny_low_3}) >> 15);

  logic [5:0]  p_4;
  logic [15:0] y0_4;
  logic [24:0] e_4;

  // The error term lies in [2^24 - 2^16, 2^24 + 2^16] for every seed, so 25 bits hold it.
  always_ff @(posedge clk) begin
    p_4  <= p_3;
    y0_4 <= y0_3;
    e_4  <= 25'(26'h200_0000 - {1'b0, ny_scaled});
  end

  // ---------------------------------------------------------------------------
  // Stage 5: y0 * e partial products
  // ---------------------------------------------------------------------------
  logic [5:0]  p_5;
  logic [28:0] ye_high_5;
  logic [27:0] ye_low_5;

  always_ff @(posedge clk) begin
    p_5       <= p_4;
    ye_high_5 <= e_4[24:12] * y0_4;
    ye_low_5  <= e_4[11:0] * y0_4;
  end

  // ---------------------------------------------------------------------------
  // Stage 6: refined reciprocal
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    out_p <= p_5;
    out_y <= 25'(({ye_high_5, 12'b0} + {13'b0, ye_low_5}) >> 16);
  end

endmodule
