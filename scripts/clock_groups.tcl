# ---------------------------------------------------------------------------
# clock_groups.tcl
# Clock insertion delay and skew of the top, by group
# ---------------------------------------------------------------------------
# CLOCK_DB, CLOCK_LIBS, CLOCK_SPEF, CLOCK_SDC and CLOCK_OUT come from the
# environment, with one corner's views loaded.
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(CLOCK_SPEF)] 1]
read_spef $::env(CLOCK_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------
set test_ports [get_ports {scan_in* scan_out* scan_en scan_mode paint_rst_n paint_clk fabric_clk}]
proc functional {ports test} {
  lmap port $ports {expr {[lsearch -exact $test $port] < 0 ? $port : [continue]}}
}
set port_registers [dict create]
foreach pin [get_fanout -from [functional [all_inputs] $test_ports] -endpoints_only -flat] {
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [functional [all_outputs] $test_ports] -startpoints_only -flat] {
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}

set groups [dict create]
foreach pin [get_pins u_slice*/paint_clk] {
  dict lappend groups "slice clock pins" $pin
}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"] {
  dict lappend groups "SRAM clocks" $pin
}
foreach pin [all_registers -clock paint_clk -clock_pins] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $port_registers $cell]} {
    dict lappend groups "port registers" $pin
  } elseif {[string match "u_ramp_xbar/g_pair*u_pair/repeat_*" $cell]} {
    dict lappend groups "pair channel mouths" $pin
  } elseif {![string match "u_slice*" $cell] && ![string match "*u_macro" $cell]} {
    dict lappend groups "other paint_clk registers" $pin
  }
}
foreach pin [all_registers -clock fabric_clk -clock_pins] {
  dict lappend groups "fabric_clk registers" $pin
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set out [open $::env(CLOCK_OUT) w]
puts $out [format "%-26s %6s %8s %8s %8s %8s %9s" group pins min_ns mean_ns max_ns spread_ns slew_max_ps]
dict for {group pins} $groups {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  set slews [lmap pin $pins {get_property $pin slew_max}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  puts $out [format "%-26s %6d %8.3f %8.3f %8.3f %8.3f %9.1f" $group [llength $pins] $low $mean $high \
    [expr {$high - $low}] [expr {1000 * [tcl::mathfunc::max {*}$slews]}]]
}
close $out
