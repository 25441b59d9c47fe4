// ---------------------------------------------------------------------------
// pg_reset_sync.sv
// Paint reset synchronizer with early SRAM block
// ---------------------------------------------------------------------------
module pg_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out,
  output logic sram_block
);

  logic request_n;
  logic reset_n_q;

  // assertion and release both synchronized
  pg_sync2 u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (request_n)
  );

  always_ff @(posedge clk) begin
    reset_n_q <= request_n;
  end

  // The block follows the synchronized request, one cycle ahead of the reset,
  // so that no SRAM enable register loads while the reset is arriving.
  assign rst_n_out  = scan_mode ? rst_n_in : reset_n_q;
  assign sram_block = ~scan_mode & ~(request_n & reset_n_q);

endmodule
