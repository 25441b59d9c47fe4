// ---------------------------------------------------------------------------
// gen_scan_stage.sv
// Slice scan chain stages beside the slice
// ---------------------------------------------------------------------------
// A slice's chain ends cross the die to the north pins. In functional mode
// the scan ports keep half the period outside, which leaves too little for
// that wire and the slice's own path, so each chain end is registered here.
// The stages are plain flip-flops outside the top's own chains: they lengthen
// the slice chains by one bit at each end.
module gen_scan_stage (
  input  logic       paint_clk,
  input  logic [3:0] port_scan_in,
  output logic [3:0] slice_scan_in,
  input  logic [3:0] slice_scan_out,
  output logic [3:0] port_scan_out
);

  always_ff @(posedge paint_clk) begin
    slice_scan_in <= port_scan_in;
    port_scan_out <= slice_scan_out;
  end

endmodule
