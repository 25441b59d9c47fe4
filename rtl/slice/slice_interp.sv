// ---------------------------------------------------------------------------
// slice_interp.sv
// RGBA16 interpolation between two ramp entries
// ---------------------------------------------------------------------------
module slice_interp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_void,
  input  logic [7:0]  in_fraction,
  input  logic [63:0] in_data0,
  input  logic [63:0] in_data1,
  output logic        out_valid,
  output logic [63:0] out_color
);

  // ---------------------------------------------------------------------------
  // Channel differences
  // ---------------------------------------------------------------------------
  logic               valid_1;
  logic               void_1;
  logic [7:0]         fraction_1;
  logic [15:0]        base_1       [4];
  logic signed [16:0] difference_1 [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    void_1     <= in_void;
    fraction_1 <= in_fraction;
    for (int c = 0; c < 4; c++) begin
      base_1[c]       <= in_data0[16*c +: 16];
      difference_1[c] <= $signed({1'b0, in_data1[16*c +: 16]}) - $signed({1'b0, in_data0[16*c +: 16]});
    end
  end

  // ---------------------------------------------------------------------------
  // Weighted sum
  // ---------------------------------------------------------------------------
  // c0 + ((c1 - c0) * f >> 8) is formed as (c0 * 256 + (c1 - c0) * f) >> 8,
  // which is equal because c0 * 256 has no fraction bits.
  logic signed [25:0] weighted [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      weighted[c] = $signed({2'b00, base_1[c], 8'h00}) + difference_1[c] * $signed({1'b0, fraction_1});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      out_color[16*c +: 16] <= void_1 ? 16'h0000 : weighted[c][23:8];
    end
  end

endmodule
