// ---------------------------------------------------------------------------
// pg_sync2.sv
// Two-flop synchronizer
// ---------------------------------------------------------------------------
module pg_sync2 #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // No reset, so the synchronized value is valid in the first cycle after
  // either domain's reset ends.
  logic [WIDTH-1:0] meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
