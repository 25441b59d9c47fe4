# ---------------------------------------------------------------------------
# netlist.tcl
# Hand-off netlists, plain and with supply pins
# ---------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/util.tcl

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(HANDOFF_SOURCE).odb

set design $::env(DESIGN_NAME)
set views $::env(HANDOFF_VIEWS)
file mkdir $views

# Filler, tap and decap cells are left out, as in the flow's own final netlist.
write_verilog -remove_cells [find_physical_only_masters] $views/$design.v

# Every cell stays in the supply netlist, since the layout that integration
# LVS extracts holds them all.
write_verilog -include_pwr_gnd $views/${design}_supply.v
