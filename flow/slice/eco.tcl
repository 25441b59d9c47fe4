# ---------------------------------------------------------------------------
# eco.tcl
# Timing repair on the routed slice
# ---------------------------------------------------------------------------
# The flow repairs timing on parasitics estimated from the global route. On
# the routed slice under the rebudgeted constraint set, the sign-off run
# (parasitics extracted from the wires) found an output path 0.022 ns short
# (ramp_req_entry0[7], through a hold delay cell that the global-route repair
# had put there) and two scan inputs 0.021 ns short of hold at
# fast_1p32V_m40C. This stage repairs on the extracted parasitics of the
# routed wires, then routes again in detail.
source $::env(SCRIPTS_DIR)/load.tcl
# The constraints are read once, from the project's SDC below, and not also
# from the database's own SDC (6_1_fill.sdc, written by the stage before).
# That one sets the port budgets with a reference pin, and the project's SDC
# sets them again: OpenSTA replaces such an input delay but keeps its
# reference, and crashes some time after, as sign-off's constraint helper
# (at_mean_arrival) warns. The top's last repair's first antenna pass of the
# run at 19dec80 stopped so, in enqueueRefPinInputDelays (ORD-2018, and
# signal 11 in its trials), runs/route_17.rst.
set none $::env(RESULTS_DIR)/6_eco_none.sdc
set out [open $none w]
puts $out "# empty: [info script] reads the project's SDC"
close $out
load_design 6_1_fill.odb [file tail $none]
set block [ord::get_db_block]

# The routing layers and capacity adjustments of the flow's global route,
# and the input nets' antenna diodes (port_diodes.tcl)
set ::slice_eco 1
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Parasitics of the routed wires
# ---------------------------------------------------------------------------
# Nets that the repair changes are estimated from placement; every other net
# keeps the extracted parasitics, which reach the timer only through a SPEF.
# Sign-off times the slow corner with 12% more capacitance than nominal and
# the fast corner with 12% less, so each corner reads a copy of the SPEF with
# its capacitance unit scaled that way.
estimate_parasitics -placement
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_before.spef
foreach {corner scale} {slow 1.12 fast 0.88} {
  set nominal [open $::env(RESULTS_DIR)/6_eco_before.spef]
  set scaled  [open $::env(RESULTS_DIR)/6_eco_before_$corner.spef w]
  while {[gets $nominal line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      set line "*C_UNIT $scale PF"
    }
    puts $scaled $line
  }
  close $nominal
  close $scaled
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_before_$corner.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Cells stay PLACED, since the repair also moves drivers (a locked port
# buffer stopped it with ODB-0359), and legalization then moves only cells
# that overlap.
remove_fillers
global_route -start_incremental

# Buffer removal is left out: on this slice its estimate of the net behind
# a hold delay cell, whose driver and a load share a gcell, stops the repair
# (RSZ-0074).
repair_timing -setup -setup_margin $::env(SLICE_ECO_SETUP_MARGIN) -repair_tns 100 \
  -skip_buffer_removal
repair_timing -hold -setup_margin $::env(SLICE_ECO_SETUP_MARGIN) \
  -hold_margin $::env(SLICE_ECO_HOLD_MARGIN)

# An endpoint that repair_timing leaves short of hold (RSZ-0064) gets a
# delay cell at its own pin, one a round, while its setup slack keeps a
# nanosecond for the cell.
set hold_cell  sg13g2_dlygate4sd3_1
set hold_added 0
for {set round 0} {$round < 8} {incr round} {
  set pins {}
  foreach end [find_timing_paths -path_delay min -slack_max $::env(SLICE_ECO_HOLD_MARGIN) \
                 -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_full_name [$end pin]]
    if {[llength [get_ports -quiet $pin]] || [lsearch -exact $pins $pin] >= 0} continue
    set setup [get_property [get_pins $pin] slack_max]
    if {$setup eq "INF" || $setup > 1.0} {
      lappend pins $pin
    } else {
      utl::warn FLW 982 "hold at $pin left for setup slack $setup ns"
    }
  }
  if {![llength $pins]} break
  foreach pin $pins {
    insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] \
      -buffer_name eco_hold_$hold_added -net_name eco_hold_net_$hold_added
    incr hold_added
  }
  utl::info FLW 981 "hold round $round: delay cells at [llength $pins] endpoints"
}
utl::info FLW 983 "delay cells added for hold: $hold_added"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# The repair's buffers can give an input net loads without a diode beside
# them; they get theirs before legalization.
slice_port_diodes
global_connect
detailed_placement
check_placement -verbose

# The incremental global route first routes the nets that the repair changed.
# Then every wire is taken out, since the detailed router routes every net
# that has a guide, and wires kept from the first route end up doubled (seen
# on the top, whose repair stage this follows).
global_route -end_incremental
set wired 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wired
  }
}
utl::info FLW 980 "wires taken out for a new detailed route: $wired"

# ---------------------------------------------------------------------------
# Detailed route, antenna repair as in the flow's route stage, fill
# ---------------------------------------------------------------------------
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
                  -droute_end_iter $::env(SLICE_ECO_ROUTE_PASSES) -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < $::env(SLICE_ECO_ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
