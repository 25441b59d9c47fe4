# ---------------------------------------------------------------------------
# report.tcl
# Slack and worst paths of a placed or routed stage
# ---------------------------------------------------------------------------

# TOP_STAGE names the database (3_place or 5_1_grt); placement uses estimated
# wires, global route its own parasitics.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(TOP_STAGE)
load_design $stage.odb $stage.sdc

if {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Setup is judged at the slow corner and hold at both, so the worst of the
# two corners is reported for each.
set report $::env(REPORTS_DIR)/${stage}_timing.rpt
report_wns -max  > $report
report_tns -max >> $report
report_wns -min >> $report
report_tns -min >> $report
report_checks -path_delay max -corner slow -group_path_count 12 -endpoint_path_count 1 \
  -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 4 -fields {slew cap fanout} >> $report
report_checks -path_delay min -corner fast -group_path_count 6 -format end >> $report
utl::info FLW 930 "timing of $stage written to $report"
