# ---------------------------------------------------------------------------
# tracks.tcl
# Routing tracks on the cell grid
# ---------------------------------------------------------------------------
# The platform's tracks miss the cells' grid. Every layer gets the site width
# (0.48 um) across and a ninth of the row (0.42 um) along, from the origin,
# which mirrored copies keep because the die is a whole number of both.
make_tracks Metal1 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
