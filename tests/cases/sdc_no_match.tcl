# ---------------------------------------------------------------------------
# sdc_no_match.tcl
# Reads the placed slice with constraints that match nothing
# ---------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc tests/cases/sdc_no_match.sdc
