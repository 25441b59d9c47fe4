# ---------------------------------------------------------------------------
# views.tcl
# Top abstract and one timing view per session
# ---------------------------------------------------------------------------
# One corner is loaded per session: with several, every view would get the
# slow corner's clock-to-output and hide hold misses above the top.
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_SOURCE)
set views $::env(TOP_VIEWS)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb

# The clocks alone: a driving cell on the ports would be counted into every
# arc of the model.
create_clock -name paint_clk  -period 7.407 [get_ports paint_clk]
create_clock -name fabric_clk -period 10.0  [get_ports fabric_clk]

source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}

file mkdir $views
write_timing_model -library_name paint_gen_$corner $views/paint_gen_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/paint_gen.lef
}
