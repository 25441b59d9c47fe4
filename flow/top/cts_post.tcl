# ---------------------------------------------------------------------------
# cts_post.tcl
# Early SRAM clocks, constraints on the built tree, hold repair
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc rise_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_wns

# ---------------------------------------------------------------------------
# Mean register clock arrival and the SRAM target
# ---------------------------------------------------------------------------
set total 0.0
set count 0
foreach pin [all_registers -clock paint_clk -clock_pins] {
  set total [expr {$total + [rise_arrival [get_full_name $pin]]}]
  incr count
}
set mean   [expr {$total / $count}]
set target [expr {$mean - $::env(TOP_SRAM_EARLY)}]
utl::info FLW 941 [format "paint_clk registers: %d, mean arrival %.3f ns, SRAM target %.3f ns" \
  $count $mean $target]

# ---------------------------------------------------------------------------
# One clock buffer for each SRAM pair
# ---------------------------------------------------------------------------
# The buffer sits at the west end of the pair channel and takes the tree net
# whose arrival, plus the buffer's own delay, comes nearest the target.
set taps {}
foreach inst [$block getInsts] {
  if {![string match "clkbuf*" [$inst getName]]} continue
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  lassign [$inst getLocation] x y
  lappend taps [list [$output getNet] [rise_arrival "[$inst getName]/X"] $x $y]
}

set pairs [dict create]
foreach name $::top_sram_clocks {
  set inst [$block findInst $name]
  set box  [$inst getBBox]
  set middle [expr {[$inst getOrient] eq "MX" ? [$box yMax] + 30 * $dbu : [$box yMin] - 30 * $dbu}]
  dict lappend pairs [expr {round($middle / (10.0 * $dbu))}] $inst
}

set buffer_delay 0.15
set index 0
dict for {key members} $pairs {
  set lower [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $members] 0]
  set box [$lower getBBox]
  set x [expr {[$box xMin] + 10 * $dbu}]
  set y [expr {[$box yMax] + 30 * $dbu}]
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
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] "sram_clkbuf_$index"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  set net [odb::dbNet_create $block "sram_clk_$index"]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach inst $members {
    [$inst findITerm A_CLK] connect $net
  }
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

foreach name $::top_sram_clocks {
  utl::info FLW 942 [format "%s clock arrival %.3f ns" $name [rise_arrival "$name/A_CLK"]]
}

# ---------------------------------------------------------------------------
# Constraints on the built tree, hold repair
# ---------------------------------------------------------------------------
# Port budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
repair_timing_helper -hold
detailed_placement
check_placement -verbose
