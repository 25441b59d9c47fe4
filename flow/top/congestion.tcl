# ---------------------------------------------------------------------------
# congestion.tcl
# Congestion map of the global route
# ---------------------------------------------------------------------------

# The map is the router's own usage of each gcell, written as a table that
# flow/top/picture.py turns into a picture. It needs a session with -gui
# (top.mk runs global route so); without one the stage fails here.
if {![gui::enabled]} {
  utl::error FLW 960 "no congestion map without -gui (OR_ARGS=-gui)"
}
gui::dump_heatmap Routing $::env(REPORTS_DIR)/congestion_map.csv
