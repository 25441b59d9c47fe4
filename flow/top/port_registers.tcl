# ---------------------------------------------------------------------------
# port_registers.tcl
# Port registers brought to the mean register arrival on the routed top
# ---------------------------------------------------------------------------
# The port budgets count from the mean register arrival, and sign-off holds
# every register on a port path to within 0.5 ns of it. The clock tree step
# builds delay chains for port registers more than TOP_PORT_EARLY early on
# its placement estimate; on the extracted wires of the routed top, three
# span port registers beside the clock port came out 0.565 ns early at the
# slow corner (eco_6c), with none over the threshold at the tree step. The
# repair on the routed top therefore measures them again and gives each leaf
# net with early port registers a chain of TOP_PORT_CELL buffers of its own,
# one per TOP_PORT_STAGE of earliness, beside those registers.

proc port_rise_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc port_mean_arrival {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock paint_clk -clock_pins] {
    set total [expr {$total + [port_rise_arrival [get_full_name $pin]]}]
    incr count
  }
  return [expr {$total / $count}]
}

# Registers that an input port feeds or that feed an output port. The scan
# enable and mode, held by case analysis in the functional mode, the reset
# and the clocks are no port paths; the scan data ports are: sign-off counted
# 614 port registers where the functional ports alone gave 576, and a scan
# input's first register stood 0.534 ns early (eco_6d).
proc port_register_names {} {
  set test [concat [get_ports {scan_en scan_mode paint_rst_n}] \
              [get_ports {paint_clk fabric_clk}]]
  set inputs  [lmap port [all_inputs]  {expr {[lsearch -exact $test $port] < 0 ? $port : [continue]}}]
  set outputs [lmap port [all_outputs] {expr {[lsearch -exact $test $port] < 0 ? $port : [continue]}}]
  set names [dict create]
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    dict set names [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    dict set names [get_full_name [get_cells -of_objects $pin]] 1
  }
  return $names
}

# Returns the number of buffers inserted; prefix names them.
proc delay_early_port_registers {prefix} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set mean [port_mean_arrival]
  set names [port_register_names]
  set leaf_groups [dict create]
  set count 0
  set worst 0.0
  foreach clock_pin [all_registers -clock paint_clk -clock_pins] {
    if {![dict exists $names [get_full_name [get_cells -of_objects $clock_pin]]]} continue
    incr count
    set arrival [port_rise_arrival [get_full_name $clock_pin]]
    set worst [expr {max($worst, $mean - $arrival)}]
    if {$arrival >= $mean - $::env(TOP_PORT_EARLY)} continue
    dict lappend leaf_groups [get_full_name [get_nets -of_objects $clock_pin]] [list $clock_pin $arrival]
  }
  utl::info FLW 960 [format "paint_clk port registers: %d, mean arrival %.3f ns, earliest %.3f ns early,\
    leaf nets with ones over %.2f ns early: %d" $count $mean $worst $::env(TOP_PORT_EARLY) [dict size $leaf_groups]]
  set inserted 0
  dict for {leaf members} $leaf_groups {
    set pins [lmap member $members {lindex $member 0}]
    set arrivals [lmap member $members {lindex $member 1}]
    set early [expr {$mean - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set stages [expr {max(1, int(round($early / $::env(TOP_PORT_STAGE))))}]
    set xs {}
    set ys {}
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
    set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / double($dbu)}] \
                       [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / double($dbu)}]]
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_buffer -buffer_cell $::env(TOP_PORT_CELL) -load_pins $pins -location $location \
        -buffer_name ${prefix}_$inserted -net_name ${prefix}_net_$inserted
      [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
      incr inserted
    }
    utl::info FLW 961 [format "%s: %d port registers %.3f ns early, %d buffers" $leaf [llength $pins] $early $stages]
  }
  return $inserted
}
