# ---------------------------------------------------------------------------
# tracks.tcl
# Routing tracks on the cell grid
# ---------------------------------------------------------------------------

# The platform's tracks miss the cells' grid, which slows detailed routing.
# Every signal layer takes the site width in x and the Metal1 pitch in y.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
