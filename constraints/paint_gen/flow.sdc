# ---------------------------------------------------------------------------
# flow.sdc
# paint_gen constraints for implementation
# ---------------------------------------------------------------------------
# The flow copies this file into its results, so the functional set is found
# by the path that the flow configuration exports.
source $::env(TOP_FUNC_SDC)

# ---------------------------------------------------------------------------
# Planned early clocks, until the tree is built
# ---------------------------------------------------------------------------
# The tree drives the SRAM clocks TOP_SRAM_EARLY ahead of the registers and
# each slice clock pin ahead by the slice's insertion delay (TOP_SLICE_EARLY).
# With ideal clocks placement would otherwise time the SRAM reads 0.7 ns short
# and the slice outputs 2.4 ns late. The clock tree step removes both before
# it measures the built tree.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set sram_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
                     -filter "name == A_CLK"]
  set_clock_latency -[expr {$::env(TOP_SRAM_EARLY)}] $sram_clocks
  set_clock_latency -[expr {$::env(TOP_SLICE_EARLY)}] [get_pins u_slice*/paint_clk]
}
