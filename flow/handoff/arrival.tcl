# ---------------------------------------------------------------------------
# arrival.tcl
# Mean register clock arrival behind the port budgets
# ---------------------------------------------------------------------------
set corner $::env(VIEW_CORNER)
set views $::env(HANDOFF_VIEWS)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(HANDOFF_SOURCE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $views/$::env(DESIGN_NAME)_$corner.spef

# The flow's own setting frees scan_en in the top's functional set, and the
# hand-off times that set as signed off.
unset -nocomplain ::env(TOP_SCAN_FREE)
set clock_tree_built 1
read_sdc $views/func.sdc

set out [open $views/clock_arrival.txt a]
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
  set mean [mean_clock_arrival $clock]
  set reference [get_full_name [lindex [at_mean_arrival $clock] 3]]
  puts $out [format "%-5s %-11s %7.3f  %s" $corner $clock $mean $reference]
}
close $out
