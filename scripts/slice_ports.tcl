# ---------------------------------------------------------------------------
# slice_ports.tcl
# Worst setup and hold slack at each port of the slice alone
# ---------------------------------------------------------------------------

# usage: PORTS_LIBERTY="..." PORTS_NETLIST=... PORTS_SPEF=... PORTS_SDC=...
#        PORTS_ROOT=... PORTS_RESULTS=... sta -no_init -exit slice_ports.tcl
# The slice is timed alone with its own constraint set, as its sign-off
# times it; scripts/rebudget.py sets these slacks against the flat ones.

set results [open $::env(PORTS_RESULTS) w]
if {[catch {
  foreach library $::env(PORTS_LIBERTY) { read_liberty $library }
  read_verilog $::env(PORTS_NETLIST)
  link_design paint_slice
  read_spef $::env(PORTS_SPEF)

  set ::clock_tree_built 1
  set here [pwd]
  cd $::env(PORTS_ROOT)
  source $::env(PORTS_SDC)
  cd $here
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1

  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "paint_clk"} continue
    puts $results [join [list port $name [get_property $port direction] \
      [get_property $port slack_max] [get_property $port slack_min]] \t]
  }
} error]} {
  puts "Error: $error"
  close $results
  exit 1
}
puts $results end
close $results
