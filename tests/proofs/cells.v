// ---------------------------------------------------------------------------
// cells.v
// Kit cell models for the survivor proofs
// ---------------------------------------------------------------------------
// The enable latch is left out. The proofs compare the next state of every
// register, and for that the gated clock only has to be the same function of
// the same nets in both designs.
module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  assign GCLK = CLK & (GATE | SCE);
endmodule
