# ---------------------------------------------------------------------------
# port_depth.tcl
# Logic depth from each input port to its first register
# ---------------------------------------------------------------------------
# PORT_DEPTH_NETLIST, PORT_DEPTH_LIBS and PORT_DEPTH_OUT come from the
# environment. Each input's worst path at the slow corner is read, and the
# cells between the port and the first register are counted.
foreach lib $::env(PORT_DEPTH_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PORT_DEPTH_NETLIST)
link_design paint_gen
read_sdc $::env(PORT_DEPTH_SDC)

set out [open $::env(PORT_DEPTH_OUT) w]
puts $out [format "%-20s %6s %6s  %s" port depth bits "deepest path"]
set groups [dict create]
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[string match "*clk" $name]} continue
  set group [regsub {\[[0-9]+\]$} $name {}]
  set paths [find_timing_paths -from $port -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    set depth -
    set through "no timed path"
  } else {
    set cells {}
    foreach pin [[[lindex $paths 0] path] pins] {
      if {[$pin is_top_level_port]} continue
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[lsearch -exact $cells $cell] < 0} {
        lappend cells $cell
      }
    }
    # the last cell is the capturing register or gate
    set depth [expr {[llength $cells] - 1}]
    set through [get_full_name [[lindex $paths 0] pin]]
  }
  set deeper 1
  if {[dict exists $groups $group]} {
    set known [lindex [dict get $groups $group] 0]
    set deeper [expr {$depth ne "-" && ($known eq "-" || $depth > $known)}]
  }
  if {$deeper} {
    set bits [expr {[dict exists $groups $group] ? [lindex [dict get $groups $group] 1] : 0}]
    dict set groups $group [list $depth $bits $through]
  }
  dict set groups $group [lreplace [dict get $groups $group] 1 1 [expr {[lindex [dict get $groups $group] 1] + 1}]]
}
dict for {group entry} $groups {
  lassign $entry depth bits through
  puts $out [format "%-20s %6s %6d  %s" $group $depth $bits $through]
}
close $out
