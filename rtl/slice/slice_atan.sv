// ---------------------------------------------------------------------------
// slice_atan.sv
// Conical angle from ratio and octant, less start
// ---------------------------------------------------------------------------
module slice_atan (
  input  logic               clk,
  input  logic [16:0]        in_ratio,
  input  logic               in_swap,
  input  logic               in_u_negative,
  input  logic               in_v_negative,
  input  logic [15:0]        in_start,
  output logic signed [17:0] out_offset
);

  // ---------------------------------------------------------------------------
  // Stage 1: table and octant
  // ---------------------------------------------------------------------------
  logic [13:0] base;
  logic [7:0]  step;

  slice_atan_table u_table (
    .index (in_ratio[16:10]),
    .base  (base),
    .step  (step)
  );

  // Angle is turn + val or turn - val, taken modulo one turn. The only case that
  // reaches a full turn (val = 0 in the last octant) folds to angle 0.
  logic [16:0] turn;
  logic        subtract;
  logic        full_turn;

  always_comb begin
    case ({in_v_negative, in_u_negative, in_swap})
      3'b000  : turn = 17'd0;
      3'b001  : turn = 17'd16384;
      3'b010  : turn = 17'd32768;
      3'b011  : turn = 17'd16384;
      3'b100  : turn = 17'd65536;
      3'b101  : turn = 17'd49152;
      3'b110  : turn = 17'd32768;
      default : turn = 17'd49152;
    endcase
  end

  assign subtract  = in_swap ^ in_u_negative ^ in_v_negative;
  assign full_turn = in_v_negative & ~in_u_negative & ~in_swap & (in_ratio < 17'd7);

  logic [13:0]        base_1;
  logic [7:0]         step_1;
  logic [9:0]         fraction_1;
  logic               subtract_1;
  logic signed [17:0] turn_offset_1;

  always_ff @(posedge clk) begin
    base_1        <= base;
    step_1        <= step;
    fraction_1    <= in_ratio[9:0];
    subtract_1    <= subtract;
    turn_offset_1 <= $signed({1'b0, full_turn ? 17'd0 : turn}) - $signed({2'b0, in_start});
  end

  // ---------------------------------------------------------------------------
  // Stage 2: interpolation
  // ---------------------------------------------------------------------------
  logic [17:0] slope;

  assign slope = step_1 * fraction_1;

  logic [13:0]        angle_2;
  logic               subtract_2;
  logic signed [17:0] turn_offset_2;

  always_ff @(posedge clk) begin
    angle_2       <= base_1 + 14'(slope >> 10);
    subtract_2    <= subtract_1;
    turn_offset_2 <= turn_offset_1;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: offset from the start angle
  // ---------------------------------------------------------------------------
  // One adder for both signs: x - a = x + ~a + 1
  always_ff @(posedge clk) begin
    out_offset <= turn_offset_2 + ($signed({4'b0, angle_2}) ^ {18{subtract_2}}) + 18'(subtract_2);
  end

endmodule
