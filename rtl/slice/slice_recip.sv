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
  // Stage 1: normalize and seed
  // ---------------------------------------------------------------------------
  // An input of 0 gives a determinate but meaningless result, which every
  // caller discards.
  logic [NORM_W-1:0] padded;
  logic [NORM_W-1:0] normal;
  logic [LEVELS-1:0] zeros;
  logic [9:0]        seed;

  assign padded = NORM_W'(in_n) << (NORM_W - IN_W);

  always_comb begin
    normal = padded;
    zeros  = '0;
    for (int level = LEVELS - 1; level >= 0; level--) begin
      if ((normal >> (NORM_W - (2 ** level))) == '0) begin
        normal       = normal << (2 ** level);
        zeros[level] = 1'b1;
      end
    end
  end

  slice_recip_seed u_seed (
    .index (normal[NORM_W-2 -: 6]),
    .seed  (seed)
  );

  logic [5:0]  p_1;
  logic [14:0] mantissa_1;
  logic [9:0]  seed_1;

  always_ff @(posedge clk) begin
    p_1        <= 6'(IN_W - 1) - 6'(zeros);
    mantissa_1 <= normal[NORM_W-2 -: 15];
    seed_1     <= seed;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: n * y0
  // ---------------------------------------------------------------------------
  // t = n * y0 >> 9 lies within 2^16 +- 528 for every seed, so its low 11
  // bits, read as signed, are t - 2^16 exactly.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0] ny;
  /* verilator lint_on UNUSEDSIGNAL */

  assign ny = {1'b1, mantissa_1} * seed_1;

  logic [5:0]  p_2;
  logic [9:0]  seed_2;
  logic [10:0] t_offset_2;

  always_ff @(posedge clk) begin
    p_2        <= p_1;
    seed_2     <= seed_1;
    t_offset_2 <= ny[19:9];
  end

  // ---------------------------------------------------------------------------
  // Stage 3: y = y0 * (2^17 - t) >> 10
  // ---------------------------------------------------------------------------
  // 2^17 - t = 2^16 + ~offset + 1, so the Newton step is one product and two
  // shifted copies of y0. The result lies in [2^15, 2^16).
  /* verilator lint_off UNUSEDSIGNAL */
  logic [25:0] refined;
  /* verilator lint_on UNUSEDSIGNAL */

  assign refined = 26'($signed({1'b0, seed_2}) * $signed(~t_offset_2))
                 + {seed_2, 16'b0}
                 + 26'(seed_2);

  always_ff @(posedge clk) begin
    out_p <= p_2;
    out_y <= {1'b0, refined[25:10]};
  end

endmodule
