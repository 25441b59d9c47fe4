# ---------------------------------------------------------------------------
# cts_post.tcl
# Port budgets on the built tree, then timing repair
# ---------------------------------------------------------------------------
# The port delays count from the mean register arrival, which exists only once
# the tree is built, so the constraints are read again before the repair.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
