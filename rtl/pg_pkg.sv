// ---------------------------------------------------------------------------
// pg_pkg.sv
// Shared widths and pipeline depths
// ---------------------------------------------------------------------------
package pg_pkg;

  // coordinate and color widths
  localparam int COORD_W = 40;
  localparam int UV_W    = 24;
  localparam int T_W     = 32;
  localparam int K_W     = 24;
  localparam int ENTRY_W = 10;
  localparam int COLOR_W = 64;

  // slice pipeline depths, counted in enabled section edges
  localparam int RECIP_DEPTH       = 4;
  localparam int SWEEP_DEPTH       = 15;
  localparam int PERSPECTIVE_DEPTH = RECIP_DEPTH + 2;
  localparam int SLICE_FRONT_DEPTH = PERSPECTIVE_DEPTH + SWEEP_DEPTH + 2;
  localparam int SLICE_BACK_DEPTH  = 2;

  // ramp read, slice request register to slice response register
  localparam int RAMP_READ_DEPTH = 6;

  // fraction FIFO in each slice
  localparam int FRAC_FIFO_DEPTH = 16;

endpackage
