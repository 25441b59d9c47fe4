# ---------------------------------------------------------------------------
# reach.tcl
# The slice's input diodes (flow/slice/port_diodes.tcl) on a small placed
# layout: a gate 20 um from its net's only diode gets a diode of its own at
# a reach of 10 um, and none at a reach of 30 um
# ---------------------------------------------------------------------------
# usage: openroad -exit -no_init tests/port_diodes/reach.tcl
#   PORT_DIODES_TCL names the script under test (default: the flow's)
# One input port d drives two buffers in one row, near at x = 20 um and far
# at x = 40 um, and a diode stands beside near at x = 17.6 um. The far buffer
# stands in for a hold cell that the clock tree stage put on an input's net
# away from its diode. Prints PASS or FAIL lines and exits 1 on any FAIL.
set here [file dirname [file normalize [info script]]]
set root [file dirname [file dirname $here]]
set script [expr {[info exists ::env(PORT_DIODES_TCL)] ? $::env(PORT_DIODES_TCL) :
                  "$root/flow/slice/port_diodes.tcl"}]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
set failed 0
proc check {ok text} {
  global failed
  if {$ok} {
    puts "PASS port_diodes: $text"
  } else {
    puts "FAIL port_diodes: $text"
    incr failed
  }
}
foreach file [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $script] {
  if {![file exists $file]} {
    puts "FAIL port_diodes: no file $file"
    exit 1
  }
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
set netlist [file join [pwd] port_diodes_case.v]
if {[info exists ::env(PORT_DIODES_WORK)]} {
  file mkdir $::env(PORT_DIODES_WORK)
  set netlist $::env(PORT_DIODES_WORK)/port_diodes_case.v
}
set out [open $netlist w]
puts $out {module port_diodes_case (d, q0, q1);
  input d;
  output q0, q1;
  sg13g2_buf_1 near (.A(d), .X(q0));
  sg13g2_buf_1 far (.A(d), .X(q1));
  sg13g2_antennanp port_antenna_0 (.A(d));
endmodule}
close $out
read_verilog $netlist
link_design port_diodes_case
initialize_floorplan -die_area {0 0 80 40} -core_area {5 5 75 35} -site CoreSite
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {name x} {near 20.16 far 40.32 port_antenna_0 17.76} {
  set inst [$block findInst $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round(5.04 * $dbu)}]
  $inst setPlacementStatus PLACED
}
source $script
proc diode_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      incr count
    }
  }
  return $count
}
proc far_diode {} {
  set block [ord::get_db_block]
  lassign [[$block findInst far] getLocation] fx fy
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
    lassign [$inst getLocation] x y
    if {abs($x - $fx) + abs($y - $fy) <= 10 * [$block getDbUnitsPerMicron]} {
      return [[[$inst findITerm A] getNet] getName]
    }
  }
  return ""
}
set added [slice_port_diodes 30.0]
check [expr {$added == 0 && [diode_count] == 1}] "a reach of 30 um adds no diode (added $added, diodes [diode_count])"
set added [slice_port_diodes 10.0]
check [expr {$added == 1 && [diode_count] == 2}] "a reach of 10 um adds one diode (added $added, diodes [diode_count])"
check [expr {[far_diode] eq "d"}] "the new diode stands within 10 um of the far gate, on its net ([far_diode])"
set added [slice_port_diodes 10.0]
check [expr {$added == 0 && [diode_count] == 2}] "a second call at 10 um adds none (added $added)"
# The flow's own calls on the legalized slice, each on the layout as it was
# first placed: before the global route and after the repair on the routed
# slice, each must give the far gate its diode.
proc remove_new_diodes {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp" && [$inst getName] ne "port_antenna_0"} {
      odb::dbInst_destroy $inst
    }
  }
}
foreach file {global_route.tcl eco.tcl} {
  set path $root/flow/slice/$file
  set calls {}
  if {[file exists $path]} {
    set in [open $path]
    foreach line [split [read $in] "\n"] {
      if {[regexp {^\s*(slice_port_diodes\M.*)$} $line -> call]} {
        lappend calls [string trim $call]
      }
    }
    close $in
  }
  check [expr {[llength $calls] == 1}] "flow/slice/$file calls slice_port_diodes once ([llength $calls])"
  foreach call $calls {
    remove_new_diodes
    set added [eval $call]
    check [expr {$added == 1 && [far_diode] eq "d"}] "flow/slice/$file's call '$call' gives the far gate a diode (added $added)"
  }
}
if {$failed} {
  puts "FAIL port_diodes: $failed checks failed"
  exit 1
}
puts "PASS port_diodes: every check passed"
