# ---------------------------------------------------------------------------
# eco_post.tcl
# Setup repair on the repaired routed top, timed on its own extracted wires
# ---------------------------------------------------------------------------
# The repair stage (eco.tcl) times the nets that it changes from placement,
# and its timer read paths 0.35 ns and more above their routed figures: on
# eco_7 (the repair stage of 0957107 on the routed top of the clean make
# signoff at 0a66740) one endpoint, the paint reset's register into a pair's
# repeat_acc[1], missed setup by 0.000087 ns at sign-off, through two buf_1
# from placement on 106 and 166 fF. This
# stage starts from that routed database, times every net on its extracted
# wires, resizes cells on the paths within TOP_POST_SETUP_MARGIN of setup
# (no buffers: sizes and pin swaps only), repairs hold within
# TOP_POST_HOLD_MARGIN, and routes the top again from the incremental
# global route, as the repair stage does. It closes with the top timed on
# its new extracted wires.
#
# Result on eco_7 (eco_7p, 00ae06d): 11 cells resized and 6 hold buffers,
# setup +0.098 ns and hold +0.047 ns on the timer before the route; after
# the new route of every net, setup -0.233 ns on three endpoints of the
# lane start (setup_data[323], [443] and [83]). A route of the changed nets
# alone, keeping the other wires, is what this stage lacks: the detailed
# router reroutes every net that has a guide, and cannot read back some of
# its own wires at the block pins and ports (route records, "Routed Top,
# Its Repair and the First Flat Timing", section 5). With TOP_POST_ROUTE =
# changed (eco_7q, 4 cells resized at a 0.10 ns margin), the 5,037 nets at
# block pins, at ports or changed lost their wires and every other net its
# guide: the router's first pass stood at 675,419 violations at 90% and the
# run was stopped. The stage is therefore not a step of make signoff.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]

source $::env(FASTROUTE_TCL)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Sign-off times the slow corner with 12% more capacitance than nominal and
# the fast corner with 12% less, so each corner reads a copy of the SPEF
# with its capacitance unit scaled that way.
proc read_extracted {stem} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$stem.spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set nominal [open $::env(RESULTS_DIR)/$stem.spef]
    set scaled  [open $::env(RESULTS_DIR)/${stem}_$corner.spef w]
    while {[gets $nominal line] >= 0} {
      if {[string match {\*C_UNIT *} $line]} {
        set line "*C_UNIT $scale PF"
      }
      puts $scaled $line
    }
    close $nominal
    close $scaled
    read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_$corner.spef
  }
}
proc report_slack {} {
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
}
# The fillers go before the parasitics are estimated: taken out after it,
# on this database, they left the estimate inconsistent and the repair
# stopped with EST-0104 at its first move.
remove_fillers
estimate_parasitics -placement
read_extracted 6_post_before
report_slack

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Only resized and new cells move in legalization, as in the repair stage.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@$x,$y,[[$iterm getInst] getMaster]"
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_signature $net]
}
set masters [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}
global_route -start_incremental
repair_timing -setup -setup_margin $::env(TOP_POST_SETUP_MARGIN) -repair_tns 100 \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $::env(TOP_POST_HOLD_MARGIN)

set resized 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "LOCKED"} continue
  set name [$inst getName]
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    utl::info FLW 970 "$name: [dict get $masters $name] to [[$inst getMaster] getName]"
    $inst setPlacementStatus PLACED
    incr resized
  }
}
utl::info FLW 971 "cells resized: $resized"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Every net is routed again in detail from its guide, as in the repair
# stage: the incremental global route routes the changed nets first, and the
# detailed router routes every net that has a guide.
global_route -end_incremental
# TOP_POST_ROUTE = all routes every net again. TOP_POST_ROUTE = changed
# routes again only the nets whose pins changed or moved, and the nets at
# block pins and ports, whose wires the router cannot read back (DRT-1010);
# every other net keeps its wires and loses its guide, since the router
# routes every net that has one.
set wired 0
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set reroute [expr {$::env(TOP_POST_ROUTE) eq "all"}]
  if {!$reroute} {
    set name [$net getName]
    set reroute [expr {!([dict exists $before $name] && [dict get $before $name] eq [net_signature $net])}]
  }
  if {!$reroute && [llength [$net getBTerms]]} {
    set reroute 1
  }
  if {!$reroute} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set reroute 1
        break
      }
    }
  }
  set wire [$net getWire]
  if {$reroute} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr wired
    }
  } else {
    $net clearGuides
    incr kept
  }
}
utl::info FLW 972 "wires taken out for a new detailed route: $wired; nets kept as routed: $kept"

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_post_route_drc.rpt \
                  -droute_end_iter $::env(TOP_ECO_ROUTE_PASSES) -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < $::env(TOP_ECO_ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
  if {$round < 2} {
    repair_antennas
  } else {
    repair_antennas -allow_congestion
  }
  detailed_route {*}$route_args
}
check_antennas
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# The repaired top timed on its new extracted wires, after the database is
# written, as in the repair stage
read_extracted 6_post_after
report_slack
