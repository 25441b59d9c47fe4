# ---------------------------------------------------------------------------
# cts_post.tcl
# Early clock taps, constraints on the built tree, timing repair
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set ::top_flow_dir [file dirname [info script]]
set dbu   [$block getDbUnitsPerMicron]

proc rise_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_wns

# ---------------------------------------------------------------------------
# Mean register clock arrival
# ---------------------------------------------------------------------------
set total 0.0
set count 0
foreach pin [all_registers -clock paint_clk -clock_pins] {
  set total [expr {$total + [rise_arrival [get_full_name $pin]]}]
  incr count
}
set mean [expr {$total / $count}]
utl::info FLW 941 [format "paint_clk registers: %d, mean arrival %.3f ns" $count $mean]

# ---------------------------------------------------------------------------
# Early taps
# ---------------------------------------------------------------------------
# SRAMs facing one pair channel share a buffer at the channel's west end; a
# slice gets its own beside its clock pin. Each buffer takes the tree net
# whose arrival, plus the buffer's own delay, comes nearest its target, with
# a small weight on the distance.
set taps {}
foreach inst [$block getInsts] {
  if {![string match "clkbuf*" [$inst getName]]} continue
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  lassign [$inst getLocation] x y
  lappend taps [list [$output getNet] [rise_arrival "[$inst getName]/X"] $x $y]
}

set groups [dict create]
foreach entry $::top_early_pins {
  lassign $entry name pin early
  set inst [$block findInst $name]
  set box  [$inst getBBox]
  if {$pin eq "A_CLK"} {
    set middle [expr {[$inst getOrient] eq "MX" ? [$box yMax] + 30 * $dbu : [$box yMin] - 30 * $dbu}]
    set key "channel_[expr {round($middle / (10.0 * $dbu))}]"
    set x [expr {[$box xMin] + 10 * $dbu}]
    set y $middle
  } else {
    set key $name
    lassign [[$inst findITerm $pin] getAvgXY] ok x y
    set x [expr {$x < [$box xMax] / 2 + [$box xMin] / 2 ? $x - 20 * $dbu : $x + 20 * $dbu}]
  }
  set pins {}
  if {[dict exists $groups $key pins]} {
    set pins [dict get $groups $key pins]
  }
  dict set groups $key place [list $x $y]
  dict set groups $key early $early
  dict set groups $key pins [linsert $pins end [$inst findITerm $pin]]
}

set buffer_delay 0.15
set index 0
dict for {key group} $groups {
  lassign [dict get $group place] x y
  set target [expr {$mean - [dict get $group early]}]
  set best ""
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set cost [expr {abs($arrival + $buffer_delay - $target) + (abs($tap_x - $x) + abs($tap_y - $y)) / (2000.0 * $dbu)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] "early_clkbuf_$index"]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  set net [odb::dbNet_create $block "early_clk_$index"]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach pin [dict get $group pins] {
    $pin connect $net
  }
  incr index
}
global_connect
source [file join $::top_flow_dir channels_clear.tcl]
estimate_parasitics -placement

foreach entry $::top_early_pins {
  lassign $entry name pin early
  utl::info FLW 942 [format "%s/%s arrival %.3f ns, target %.3f ns" $name $pin \
    [rise_arrival "$name/$pin"] [expr {$mean - $early}]]
}

# ---------------------------------------------------------------------------
# Constraints on the built tree, timing repair
# ---------------------------------------------------------------------------
# Port budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
repair_timing_helper
source [file join $::top_flow_dir channels_clear.tcl]
check_placement -verbose
