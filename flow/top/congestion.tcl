# ---------------------------------------------------------------------------
# congestion.tcl
# Congestion map of the global route
# ---------------------------------------------------------------------------

# The map is the router's own usage per layer and gcell, written as a table
# that flow/top/picture.py turns into a picture.
set map_file $::env(REPORTS_DIR)/congestion_map.csv
if {[info commands gui::dump_heatmap] ne "" && [gui::enabled]} {
  gui::dump_heatmap Routing $map_file
}
