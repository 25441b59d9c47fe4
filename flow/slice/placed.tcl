# ---------------------------------------------------------------------------
# placed.tcl
# Stops the flow on a placed slice that is not clean
# ---------------------------------------------------------------------------
# check_setup reports unconstrained endpoints, inputs without a delay,
# unclocked registers and loops. It prints nothing on a clean design.
sta::redirect_string_begin
check_setup -verbose
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
  puts $setup_report
  utl::error FLW 921 "placed slice: check_setup is not clean"
}

# every supply net reaches its pins
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    utl::error FLW 922 "placed slice: $net has unconnected shapes"
  }
}

# legal placement, no macro in the slice
check_placement -verbose
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    utl::error FLW 923 "placed slice: macro [$inst getName] in the slice"
  }
}
