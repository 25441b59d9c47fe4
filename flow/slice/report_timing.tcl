# ---------------------------------------------------------------------------
# report_timing.tcl
# Slow-corner setup timing of a slice stage
# ---------------------------------------------------------------------------
# Timed with the sign-off functional constraints, on ideal clocks before the
# tree and propagated ones after it, with the stage's extracted parasitics
# where the flow wrote them and placement estimates elsewhere. Reports go to
# the flow's reports folder.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(SLICE_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
if {[string index $stage 0] >= 4} {
  set ::clock_tree_built 1
}
read_sdc constraints/paint_slice/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$stage.spef
  }
} else {
  estimate_parasitics -placement
}

set report $::env(REPORTS_DIR)/${stage}_timing.rpt
set paths $::env(REPORTS_DIR)/${stage}_paths.rpt

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------
set wns [worst_slack -max -corner slow]
set tns [total_negative_slack -max -corner slow]
set hold [worst_slack -min -corner fast]
set channel [open $report w]
puts $channel [format "%-28s %10.3f ns" "setup WNS, slow" $wns]
puts $channel [format "%-28s %10.3f ns" "setup TNS, slow" $tns]
puts $channel [format "%-28s %10.3f ns" "hold WNS, fast" $hold]
puts $channel [format "%-28s %10d" "setup endpoints failing" [sta::endpoint_violation_count max]]
puts $channel [format "%-28s %10d" "max slew violations" [sta::max_slew_violation_count]]
close $channel

# ---------------------------------------------------------------------------
# Failing endpoints by unit
# ---------------------------------------------------------------------------
sta::redirect_string_begin
report_checks -path_delay max -corner slow -format end -slack_max 0 \
  -group_path_count 100000 -endpoint_path_count 1 -digits 3
set endpoints [sta::redirect_string_end]

set units {}
foreach line [split $endpoints "\n"] {
  if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> pin slack]} {
    continue
  }
  set unit [expr {[string first / $pin] > 0 ? [lindex [split $pin /] 0] : "(slice)"}]
  dict incr count $unit
  if {![dict exists $units $unit] || $slack < [dict get $units $unit]} {
    dict set units $unit $slack
  }
}
set channel [open $report a]
puts $channel "\nfailing endpoints by unit"
foreach unit [lsort [dict keys $units]] {
  puts $channel [format "  %-24s %6d  worst %8.3f ns" $unit [dict get $count $unit] [dict get $units $unit]]
}
close $channel

# ---------------------------------------------------------------------------
# Worst paths
# ---------------------------------------------------------------------------
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -sort_by_slack -fields {fanout cap slew} -digits 3 > $paths

puts [exec cat $report]
