// ---------------------------------------------------------------------------
// pg_add3.sv
// Three-operand adder, carry-save into a prefix tree
// ---------------------------------------------------------------------------
// The area mapping turns a plain sum into a ripple chain, so every prefix
// level is kept as a net, as in the lane start.
module pg_add3 #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] save_sum;
  logic [WIDTH-1:0] save_carry;
  logic [WIDTH-1:0] majority;

  assign save_sum   = a ^ b ^ c;
  assign majority   = (a & b) | (a & c) | (b & c);
  assign save_carry = {majority[WIDTH-2:0], carry_in};

  // ---------------------------------------------------------------------------
  // Kogge-Stone carry tree
  // ---------------------------------------------------------------------------
  (* keep *) logic [LEVELS:0][WIDTH-1:0] carry_generate;
  (* keep *) logic [LEVELS:0][WIDTH-1:0] carry_propagate;
  logic [WIDTH-1:0]                      half_sum;

  assign half_sum           = save_sum ^ save_carry;
  assign carry_generate[0]  = save_sum & save_carry;
  assign carry_propagate[0] = half_sum;

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int DISTANCE = 1 << (level - 1);

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= DISTANCE) begin : g_merge
        assign carry_generate[level][i] = carry_generate[level-1][i]
                                        | (carry_propagate[level-1][i]
                                           & carry_generate[level-1][i-DISTANCE]);
        assign carry_propagate[level][i] = carry_propagate[level-1][i]
                                         & carry_propagate[level-1][i-DISTANCE];
      end else begin : g_pass
        assign carry_generate[level][i]  = carry_generate[level-1][i];
        assign carry_propagate[level][i] = carry_propagate[level-1][i];
      end
    end
  end

  assign sum = half_sum ^ {carry_generate[LEVELS][WIDTH-2:0], 1'b0};

endmodule
