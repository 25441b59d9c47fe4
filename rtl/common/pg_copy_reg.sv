// ---------------------------------------------------------------------------
// pg_copy_reg.sv
// Register copy kept apart in synthesis
// ---------------------------------------------------------------------------
// Synthesis merges registers with equal inputs. Each instance of this module
// is its own hierarchy, so copies made to split a fanout stay separate.
module pg_copy_reg #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= RESET_VALUE;
    end else begin
      q <= d;
    end
  end

endmodule
