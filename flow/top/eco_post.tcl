# ---------------------------------------------------------------------------
# eco_post.tcl
# Last repair on the repaired routed top, timed on its own extracted wires,
# with a route of the changed nets alone
# ---------------------------------------------------------------------------
# The repair stage (eco.tcl) times the nets that it changes from placement
# and routes every net again, and the new route moves paths that it did not
# touch: on the clean make signoff at 5885729 its top missed setup by
# 0.066 ns on two endpoints, hold by 0.018 ns at a span port register
# (u_span_ctrl/peek[26]) and kept one antenna fault (acc_wdata[50]) that four
# rounds of its antenna repair had not cleared (runs/route_10.rst).
#
# This stage starts from that routed database and times every net on its
# extracted wires. It
#   - puts a buffer at each cell output on those paths whose slew is over
#     TOP_POST_BUFFER_SLEW (buffer_slow_stages), then resizes and swaps cells
#     on the paths within TOP_POST_SETUP_MARGIN of setup (no more buffers),
#     and sizes down delay cells on them while their hold slack keeps
#     TOP_ECO_TRIM_HOLD;
#   - clocks the registers still short of setup later, where their outputs
#     and hold have room (skew_short_captures);
#   - repairs hold within TOP_POST_HOLD_MARGIN, then gives each endpoint still
#     under it a small delay cell at its own pin (port registers included),
#     and each output port under it one between its driver and the port;
#   - places the new and resized cells, with every other cell fixed;
#   - takes the wires out of the nets whose pins changed or moved and the
#     guides off every other net, so that the detailed router routes the
#     changed nets alone around the kept wires (TOP_POST_ROUTE = changed);
#   - repairs antennas, routes the changed nets again, fills, and writes the
#     database before it is extracted again and timed.
#
# History. A route of every net after such a repair (TOP_POST_ROUTE = all,
# eco_7p on eco_7, 00ae06d) moved other paths by up to 0.24 ns: setup
# -0.233 ns on three endpoints against -0.000087 ns before. A first route of
# the changed nets (eco_7q) also took the wires out of the 5,037 nets at block
# pins and ports, on which an earlier router had stopped with DRT-1010
# ("unsupported non-orthogonal wire"); its first pass stood at 675,419
# violations at 90% and it was stopped. The cause of DRT-1010 is the
# extraction in the same session, which rewrites the wires in memory
# (read_extracted_apart, eco_common.tcl): without it, the router took one
# net's new route among 58,852 kept wires with 27 violations in its first
# pass and 5 um more wire (runs/route_11.rst, section 2), and with it the
# routes of this stage stopped at 20% of the first pass (eco_post_1 and
# eco_post_2). With the extraction apart, few changed cells (hold timed as
# sign-off times it) and the kept nets beside them routed again, the route
# of eco_post_7 ended at 0 faults; one changed net (acc_wdata[58]) broke the
# antenna rule and jumpers did not clear it (runs/route_11.rst, section 3).
#
# The stage runs in two passes (TOP_POST_PASS). The repair pass does all of
# the above. Its jumper rounds did not clear the one antenna fault of its new
# routes on eco_post_7, and diodes put in after its route under kept wires
# left route faults (eco_post_9). The antenna pass then starts from the
# repair pass's database in a session of its own: it changes no cell for
# timing, puts the diodes of the nets within TOP_ANTENNA_MARGIN of the
# ratio in before its route, as the repair pass did for acc_wdata[50], and
# routes those nets and the kept nets beside the new diodes again. With no
# such net, no changed cell and no route fault left it writes nothing.
# The constraints are read once, from the project's SDC below, and not also
# from the database's own SDC (6_1_fill.sdc, written by the pass before), as
# in the repair stage (eco.tcl says why).
source $::env(SCRIPTS_DIR)/load.tcl
set none $::env(RESULTS_DIR)/6_post_none.sdc
set out [open $none w]
puts $out "# empty: eco_post.tcl reads the project's SDC"
close $out
load_design 6_1_fill.odb [file tail $none]
set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] port_registers.tcl]
set pass $::env(TOP_POST_PASS)
if {$pass ni {clock repair clock_repair antenna}} {
  utl::error FLW 968 "TOP_POST_PASS is $pass, not clock, repair, clock_repair or antenna"
}
# An antenna pass after one that found nothing to repair has nothing to do
# either: the database is the same.
set antenna_clean $::env(RESULTS_DIR)/6_post_antenna_clean
if {$pass eq "antenna" && [file exists $antenna_clean]} {
  utl::info FLW 967 "antenna pass: the pass before found no net within the margin, the database is kept as it is"
  exit
}

source $::env(FASTROUTE_TCL)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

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
if {$pass in {clock repair clock_repair}} {
  read_extracted_apart $::env(RESULTS_DIR)/6_1_fill.odb 6_post_before
  report_slack
}
if {$pass eq "antenna"} {
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

# Useful skew for the registers that the setup sizing leaves short. A
# register whose data input misses setup, while its own outputs keep the
# setup slack and its input the hold slack that a later clock costs, gets
# delay cells on its clock pin, placed at the register, until its setup
# slack reaches TOP_POST_SKEW_MARGIN. TOP_POST_SKEW_CELLS lists each cell
# with the setup that it gives at the slow corner and the hold that it takes
# at the fast corner; the smallest cell that covers the shortfall is taken,
# or else the largest, and the register is timed again after each. Port
# registers are left out: sign-off holds them near the mean register arrival
# (port_registers.tcl). On the repaired top of the clean run at 619d013 the
# empty-place count front_gaps missed by up to 0.445 ns at sign-off: its
# clock arrived 2.3 ns before that of the occupancy registers it sums, and
# its outputs kept 0.6 ns or more (runs/route_14.rst, section 8). Chains of
# buf_2 alone (post16 to post19) put 41 cells at 16 registers, 6 of them at
# cmd_rdata[23], and the same 47 nets that ran past those registers were
# left without wires by the first route in each run (runs/route_14.rst,
# section 11).
proc skew_cell {need} {
  set cells $::env(TOP_POST_SKEW_CELLS)
  set pick ""
  foreach {cell setup hold} $cells {
    if {$setup >= $need && ($pick eq "" || $setup < [lindex $pick 1])} {
      set pick [list $cell $setup $hold]
    }
  }
  if {$pick eq ""} {
    foreach {cell setup hold} $cells {
      if {$pick eq "" || $setup > [lindex $pick 1]} {
        set pick [list $cell $setup $hold]
      }
    }
  }
  return $pick
}
# The least hold slack over a register's inputs other than its clock: a
# later clock takes hold from each of them. Sign-off on post23's repair pass
# found the scan input of cmd_rdata[23] under hold by 0.058 ns at the typical
# corner after a dlygate4sd3_1 on its clock, where the stage had read the
# data input's hold alone (runs/route_14.rst, section 11).
proc register_hold {cell clock_pin} {
  set least INF
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_full_name $input] eq [get_full_name $clock_pin]} continue
    set slack [get_property $input slack_min]
    if {$slack eq "INF"} continue
    if {$least eq "INF" || $slack < $least} {
      set least $slack
    }
  }
  return $least
}
proc skew_short_captures {prefix} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set ports [port_register_names]
  set mean [port_mean_arrival]
  set inserted 0
  set registers 0
  # The ends are listed by name first: a path object does not outlive a
  # netlist change.
  set ends {}
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 \
                  -endpoint_path_count 1 -path_group paint_clk] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  foreach end $ends {
    set pin [get_pins $end]
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack >= 0} continue
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[get_property $pin lib_pin_name] ne "D" || [dict exists $ports $name]} continue
    set clock_pin [get_pins -quiet $name/CLK]
    set out_pin [get_pins -quiet $name/Q]
    if {$clock_pin eq "" || $out_pin eq ""} continue
    set start_slack $slack
    set start_out [get_property $out_pin slack_max]
    set start_hold [register_hold $cell $clock_pin]
    lassign [[sta::sta_to_db_pin $clock_pin] getAvgXY] ok x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set cells {}
    set hold_cost 0.0
    # At most four cells for one register
    while {[llength $cells] < 4} {
      set slack [get_property $pin slack_max]
      set need [expr {$::env(TOP_POST_SKEW_MARGIN) - $slack}]
      if {$need <= 0} break
      lassign [skew_cell $need] type gain cost
      set out_slack [get_property $out_pin slack_max]
      set hold $start_hold
      if {$out_slack eq "INF" || $out_slack - $gain < $::env(TOP_POST_SETUP_MARGIN)} {
        utl::info FLW 958 [format "%s: setup %.3f ns, outputs %s ns: no %s" $name $slack $out_slack $type]
        break
      }
      # In shift mode every scan register is a port register, which
      # sign-off holds within 1.2 ns of the mean arrival.
      set arrival [port_rise_arrival [get_full_name $clock_pin]]
      if {$arrival + $gain - $mean > $::env(TOP_POST_SKEW_LATE)} {
        utl::info FLW 958 [format "%s: setup %.3f ns, clock %.3f ns after the mean: no %s" $name $slack \
          [expr {$arrival - $mean}] $type]
        break
      }
      if {$hold eq "INF" || $start_hold - $hold_cost - $cost < $::env(TOP_POST_HOLD_MARGIN)} {
        utl::info FLW 958 [format "%s: setup %.3f ns, hold %s ns less %.3f: no %s" $name $slack $start_hold $hold_cost $type]
        break
      }
      insert_buffer -buffer_cell $type -load_pins [list $clock_pin] -location $location \
        -buffer_name ${prefix}_$inserted -net_name ${prefix}_net_$inserted
      [[sta::sta_to_db_pin $clock_pin] getNet] setSigType CLOCK
      set hold_cost [expr {$hold_cost + $cost}]
      lappend cells $type
      incr inserted
    }
    if {![llength $cells]} continue
    incr registers
    utl::info FLW 957 [format "%s: setup %.3f ns, outputs %.3f ns, hold %.3f ns: clock later by %s, now setup %.3f, outputs %.3f ns" \
      $name $start_slack $start_out $start_hold [join $cells " + "] [get_property $pin slack_max] \
      [get_property $out_pin slack_max]]
  }
  utl::info FLW 956 "registers clocked later for setup: $registers, with $inserted cells"
  return $inserted
}

# ---------------------------------------------------------------------------
# Clock pass
# ---------------------------------------------------------------------------
# Sign-off's clocks and electrical checks failed on the repaired top of the
# clean run at 619d013 (eco14) and on post23's repair pass alike, so the
# cause lies in the tree as the stages before this one left it
# (runs/route_14.rst, section 12):
#   - a clock buffer with 16 loads (clkbuf_0 of lane 1's return gate), where
#     Liberty allows 8;
#   - 251 ps of clock slew at 8 colour port registers (150 allowed at the
#     typical corner): a buf_2 of a port delay chain drives, besides its
#     register, two sink buffers 500 um apart;
#   - the scan output register setup_data[114] 0.642 ns after the mean
#     register arrival at the slow corner (0.5 allowed for port registers);
#   - in shift mode, where every scan register is on a port path (scan_en),
#     32 registers of pair 3's bank 1 1.361 ns after the mean (1.2 allowed):
#     the first branching buffer of that bank's gated tree stood 430 um from
#     its driver and 835 um from one of its two loads.
# The clock pass mends these on the tree as it stands, before the repair
# pass. All figures are read at the slow corner of this stage's timer. Run
# on its own (clock), its route of 115 nets on eco14 took 43 minutes for 10
# changed cells, so make signoff runs it in the first repair pass's session
# and route (clock_repair), and the second repair pass times the result on
# its extracted wires.
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
# A net's loads, antenna diodes aside, as sign-off counts fanout
proc load_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![$iterm isOutputSignal] &&
        ![string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}
proc iterm_x {iterm} {
  return [lindex [$iterm getAvgXY] 1]
}

# Slow stages on the setup paths get a buffer at their driver. The setup
# repair of this stage sizes and swaps cells and adds no buffer, and it
# cannot size a cell that has no stronger variant: after the clock pass of
# the clean run at 1a6ef4c, sign-off read setup -0.483 ns at
# u_ahb_target/cmd_rdata[23], whose D net is driven by an a22oi_1 (_561_)
# 237 um away on the same row, at 79 fF, 1.05 ns of slew and 0.857 ns of
# delay, which also took the register's setup time to 0.572 ns
# (runs/route_14.rst, section 12). Every cell output on a path within
# margin of setup whose slew at the slow corner is over slew_limit, and
# that is not a buffer (a buffer is sized by the setup repair), gets a
# buffer of cell placed at its own pin, which then drives all the net's
# loads. Returns the number of buffers added.
proc buffer_slow_stages {margin slew_limit cell prefix} {
  global block
  set names [dict create]
  foreach end [find_timing_paths -path_delay max -slack_max $margin \
                 -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $end points] {
      dict set names [get_full_name [get_property $point pin]] 1
    }
  }
  set added 0
  foreach name [dict keys $names] {
    if {[llength [get_ports -quiet $name]]} continue
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "output"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "INF" || $slew <= $slew_limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[is_buffer $inst]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    lassign [$iterm getAvgXY] ok x y
    set dbu [$block getDbUnitsPerMicron]
    set loads [llength [load_iterms $net]]
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
    utl::info FLW 924 [format "%s (%s): slew %.3f ns, %d loads: %s at its pin" \
      $name [[$inst getMaster] getName] $slew $loads $cell]
    incr added
  }
  return $added
}

# Buffers on clock nets sized up, one step a round, where a register's clock
# pin has more slew than TOP_POST_CLOCK_SLEW. The buffer sized is the first
# one up the tree whose own input is within the limit, so that a buffer
# behind a slow edge is not sized for its input's fault.
set larger_buffer [dict create sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 \
                               sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16]
proc size_slow_clock_drivers {} {
  global larger_buffer
  set limit $::env(TOP_POST_CLOCK_SLEW)
  set sized 0
  for {set round 0} {$round < 4} {incr round} {
    set causes [dict create]
    set over 0
    foreach pin [all_registers -clock_pins] {
      set slew [get_property $pin slew_max]
      if {$slew eq "INF" || $slew <= $limit} continue
      incr over
      set iterm [sta::sta_to_db_pin $pin]
      for {set depth 0} {$depth < 32} {incr depth} {
        set driver [driver_iterm [$iterm getNet]]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {[is_buffer $inst] && $input ne "NULL" &&
            [get_property [sta_pin $input] slew_max] > $limit} {
          set iterm $input
          continue
        }
        dict set causes [$inst getName] [[$inst getMaster] getName]
        break
      }
    }
    utl::info FLW 903 [format "clock slew round %d: %d register clock pins over %.3f ns, %d drivers" \
      $round $over $limit [dict size $causes]]
    set changed 0
    dict for {name master} $causes {
      if {![dict exists $larger_buffer $master]} {
        utl::warn FLW 904 "$name ($master) drives a clock edge over [format %.3f $limit] ns and is not sized"
        continue
      }
      replace_cell $name [dict get $larger_buffer $master]
      utl::info FLW 905 "$name: $master to [dict get $larger_buffer $master] for clock slew"
      incr changed
    }
    incr sized $changed
    if {!$changed} break
  }
  return $sized
}

# A clock gate whose output slew is over TOP_POST_CLOCK_SLEW gets a
# TOP_POST_GATE_BUFFER beside it, which takes all its loads. The slew at the
# registers does not show it: on the repaired top of 19dec80 the
# sg13g2_slgcp_1 gate of pair 0's bank 0 drove 0.213 pF of wire to its
# tree's first buffer at 1.09 ns of slew, which took 1.48 ns through the two
# and left that bank's 27 scan registers 1.38 ns after the mean arrival in
# shift mode (runs/route_15.rst).
proc buffer_slow_clock_gates {} {
  global block
  set limit $::env(TOP_POST_CLOCK_SLEW)
  set master [[ord::get_db] findMaster $::env(TOP_POST_GATE_BUFFER)]
  set added 0
  foreach inst [$block getInsts] {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set slew [get_property [sta_pin $output] slew_max]
    if {$slew eq "INF" || $slew <= $limit} continue
    set net [$output getNet]
    set loads [load_iterms $net]
    lassign [$inst getLocation] x y
    set buffer [odb::dbInst_create $block $master post_gate_buffer_$added]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block post_gate_net_$added]
    $out setSigType [$net getSigType]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $out
    }
    utl::info FLW 926 [format "%s (%s): output slew %.3f ns, %d loads moved to %s" [$inst getName] \
      [[$inst getMaster] getName] $slew [llength $loads] [$buffer getName]]
    incr added
  }
  return $added
}

# A buffer with more loads than TOP_POST_FANOUT gets copies of itself, beside
# it and on the same input net, and its loads are shared out among them in
# order of x, so that each load's distance from its driver stays as it was.
proc split_clock_fanout {} {
  global block
  set limit $::env(TOP_POST_FANOUT)
  set made 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getBTerms]]} continue
    set loads [load_iterms $net]
    if {[llength $loads] <= $limit} continue
    set driver [driver_iterm $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      utl::warn FLW 906 "[$net getName]: [llength $loads] loads on [$inst getName], which is no buffer; left"
      continue
    }
    set input [[$inst findITerm A] getNet]
    set sorted [lsort -command {apply {{a b} {
      expr {[lindex [$a getAvgXY] 1] < [lindex [$b getAvgXY] 1] ? -1 : 1}}}} $loads]
    set groups [expr {int(ceil([llength $sorted] / double($limit)))}]
    set size [expr {int(ceil([llength $sorted] / double($groups)))}]
    lassign [$inst getLocation] x y
    for {set group 1} {$group < $groups} {incr group} {
      set copy [odb::dbInst_create $block [$inst getMaster] post_clock_copy_$made]
      $copy setOrient [$inst getOrient]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      set out [odb::dbNet_create $block post_clock_copy_net_$made]
      $out setSigType [$net getSigType]
      [$copy findITerm A] connect $input
      [$copy findITerm X] connect $out
      foreach iterm [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
        $iterm disconnect
        $iterm connect $out
      }
      incr made
    }
    utl::info FLW 907 "[$net getName]: [llength $loads] loads on [$inst getName] ([[$inst getMaster] getName]) shared with $made copies"
  }
  return $made
}

# The clock buffers on the way to registers more than TOP_POST_LATE_SKEW
# after the mean arrival are taken from the gate (or root) down, and a buffer
# with two or more loads whose farthest pin (its driver or a load) would come
# TOP_POST_CENTER_GAIN um nearer at the centre of those pins is moved there.
proc center_late_branches {} {
  set mean [port_mean_arrival]
  set depths [dict create]
  set late 0
  foreach clock_pin [all_registers -clock paint_clk -clock_pins] {
    if {[port_rise_arrival [get_full_name $clock_pin]] - $mean <= $::env(TOP_POST_LATE_SKEW)} continue
    incr late
    set path {}
    set net [[sta::sta_to_db_pin $clock_pin] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver [driver_iterm $net]
      if {$driver eq "" || ![is_buffer [$driver getInst]]} break
      set path [linsert $path 0 [$driver getInst]]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    for {set index 0} {$index < [llength $path]} {incr index} {
      dict set depths [[lindex $path $index] getName] $index
    }
  }
  set order [lsort -integer -stride 2 -index 1 $depths]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set moved 0
  foreach {name depth} $order {
    set inst [[ord::get_db_block] findInst $name]
    set out [[$inst findITerm X] getNet]
    set loads [load_iterms $out]
    if {[llength $loads] < 2} continue
    set driver [driver_iterm [[$inst findITerm A] getNet]]
    set points {}
    foreach iterm [concat $loads [list $driver]] {
      lappend points [lrange [$iterm getAvgXY] 1 2]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set box [$inst getBBox]
    set bx [expr {([$box xMin] + [$box xMax]) / 2}]
    set by [expr {([$box yMin] + [$box yMax]) / 2}]
    set now 0
    set centred 0
    foreach point $points {
      lassign $point x y
      set now [expr {max($now, abs($x - $bx) + abs($y - $by))}]
      set centred [expr {max($centred, abs($x - $cx) + abs($y - $cy))}]
    }
    set gain [expr {($now - $centred) / double($dbu)}]
    if {$gain <= $::env(TOP_POST_CENTER_GAIN)} continue
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $cx - $bx}] [expr {$y + $cy - $by}]
    utl::info FLW 908 [format "%s: moved %.0f um, its farthest pin from %.0f to %.0f um" $name \
      [expr {(abs($cx - $bx) + abs($cy - $by)) / double($dbu)}] [expr {$now / double($dbu)}] \
      [expr {$centred / double($dbu)}]]
    incr moved
  }
  utl::info FLW 909 [format "registers over %.2f ns after the mean arrival %.3f ns: %d; clock buffers moved: %d" \
    $::env(TOP_POST_LATE_SKEW) $mean $late $moved]
  return $moved
}

# A port register more than TOP_POST_PORT_LATE after the mean arrival takes
# its clock from further up its own branch: from the lowest net on the way
# up, through buffers alone, whose driver's output arrives within
# TOP_POST_PORT_TARGET of the mean and which has room for one more load. The
# net must be a buffer's: taken from its clock gate's output in a trial,
# bank_data[3] of pair 0's bank 0 had 857 ps of clock slew at sign-off.
proc pull_late_port_registers {} {
  set mean [port_mean_arrival]
  set names [port_register_names]
  set pulled 0
  foreach clock_pin [all_registers -clock paint_clk -clock_pins] {
    set name [get_full_name [get_cells -of_objects $clock_pin]]
    if {![dict exists $names $name]} continue
    set arrival [port_rise_arrival [get_full_name $clock_pin]]
    if {$arrival - $mean <= $::env(TOP_POST_PORT_LATE)} continue
    set iterm [sta::sta_to_db_pin $clock_pin]
    set net [$iterm getNet]
    set pick ""
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver [driver_iterm $net]
      if {$driver eq "" || ![is_buffer [$driver getInst]]} break
      set net [[[$driver getInst] findITerm A] getNet]
      set upper [driver_iterm $net]
      if {$upper eq "" || ![is_buffer [$upper getInst]]} break
      if {[get_property [sta_pin $upper] arrival_max_rise] - $mean <= $::env(TOP_POST_PORT_TARGET) &&
          [llength [load_iterms $net]] < $::env(TOP_POST_FANOUT)} {
        set pick $net
        break
      }
    }
    if {$pick eq ""} {
      utl::warn FLW 914 [format "%s: %.3f ns after the mean arrival, no net up its branch to take" \
        $name [expr {$arrival - $mean}]]
      continue
    }
    $iterm disconnect
    $iterm connect $pick
    utl::info FLW 915 [format "%s: %.3f ns after the mean arrival, clock now from %s (%.3f ns)" \
      $name [expr {$arrival - $mean}] [$pick getName] \
      [expr {[port_rise_arrival [get_full_name $clock_pin]] - $mean}]]
    incr pulled
  }
  return $pulled
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_signature $net]
}
# Only new, resized and moved cells move in legalization, as in the repair
# stage: every other placed cell is locked after the repairs, just before
# it. Locked during the repairs, a cell that the setup repair sized and had
# to move stopped the stage (ODB-0359, "Attempt to change the origin of
# LOCKED instance wire33271", in a trial of the repair pass on the routed top
# before repair, runs/route_14.rst, section 12).
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
  }
}
global_route -start_incremental
# A clock_repair pass makes the clock pass's changes and then the repair
# pass's in one session, with one route after both.
if {$pass in {clock clock_repair}} {
  set gates [buffer_slow_clock_gates]
  set sized [size_slow_clock_drivers]
  set copies [split_clock_fanout]
  set moved [center_late_branches]
  set pulled [pull_late_port_registers]
  utl::info FLW 916 "clock pass: clock gates buffered $gates, buffers sized for slew $sized,\
    buffer copies for fanout $copies, buffers moved $moved, port registers clocked from further up $pulled"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}
# The clock changes move cells and pins in the database, which leaves the
# estimate inconsistent (EST-0104 at the repair's first move), so the
# parasitics are read again before the repair. The nets of moved buffers
# keep their extracted wires until the next pass.
if {$pass eq "clock_repair"} {
  estimate_parasitics -placement
  read_scaled_spef 6_post_before
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}
if {$pass in {repair clock_repair}} {
  utl::info FLW 925 "buffers at slow stages on setup paths: [buffer_slow_stages \
    $::env(TOP_POST_SETUP_MARGIN) $::env(TOP_POST_BUFFER_SLEW) $::env(TOP_POST_BUFFER_CELL) post_stage]"
  report_worst_slack -max -digits 3
  repair_timing -setup -setup_margin $::env(TOP_POST_SETUP_MARGIN) -repair_tns 100 \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal
  utl::info FLW 997 "delay cells sized down on setup paths: [trim_delay_cells $::env(TOP_POST_SETUP_MARGIN) $::env(TOP_ECO_TRIM_HOLD)]"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  skew_short_captures post_skew
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3

  # Hold is timed one corner at a time in processes of their own, on the
  # netlist as the setup repair and the skew left it and the wires as they
  # stand (hold_ends_apart, eco_common.tcl), and each endpoint
  # under TOP_POST_HOLD_MARGIN at any corner that is no port gets a small
  # delay cell at its own pin while its setup slack stays over
  # TOP_POST_HOLD_SETUP. The span port register peek[26] sat 0.014 to 0.018 ns
  # under hold at sign-off on the repair stage's top: its clock comes through
  # the port delay buffers (port_registers.tcl) and its data straight from an
  # input buffer. Timed on the database as it was read, as in post23, the
  # hold list missed what the setup repair changed: sign-off found lane 1's
  # slot_entry0[0][8] under hold by 0.121 ns at the fast corner on its
  # repair pass (runs/route_14.rst, section 11), an endpoint with more than
  # TOP_POST_HOLD_MARGIN on the repair stage's top.
  # Sign-off times hold at the typical corner too, on the nominal
  # capacitance, and there a clock that the useful skew made later by delay
  # cells is later by more than at the fast corner: the routed top of 619d013
  # read hold -0.588 ns at typ_1p20V_25C against -0.519 ns at
  # fast_1p32V_m40C, and post23's repair pass missed hold at the typical
  # corner alone at cmd_rdata[23]'s scan input (runs/route_14.rst,
  # sections 8 and 11). So the list takes the typical corner too, from an
  # unscaled copy of the extracted SPEF.
  file copy -force $::env(RESULTS_DIR)/6_post_before.spef $::env(RESULTS_DIR)/6_post_before_typ.spef
  write_db $::env(RESULTS_DIR)/6_post_mid.odb
  set hold_pins [dict create]
  set hold_ports [dict create]
  foreach corner {slow typ fast} {
    foreach {pin slack} [hold_ends_apart $::env(RESULTS_DIR)/6_post_mid.odb 6_post_before $corner \
                           $::env(TOP_POST_HOLD_MARGIN)] {
      utl::info FLW 976 [format "%s: hold slack %.4f ns at %s" $corner [expr {$slack * 1e9}] $pin]
      if {[llength [get_ports -quiet $pin]]} {
        dict set hold_ports $pin 1
        continue
      }
      dict set hold_pins $pin 1
    }
  }
  set hold_added 0
  foreach pin [dict keys $hold_pins] {
    set setup [get_property [get_pins $pin] slack_max]
    if {$setup ne "INF" && $setup <= $::env(TOP_POST_HOLD_SETUP)} {
      utl::warn FLW 982 "hold at $pin left for setup slack $setup ns"
      continue
    }
    insert_buffer -buffer_cell $::env(TOP_POST_HOLD_CELL) -load_pins [get_pins $pin] \
      -buffer_name post_hold_$hold_added -net_name post_hold_net_$hold_added
    incr hold_added
  }
  utl::info FLW 983 "delay cells added for hold: $hold_added"

  # An output port under the margin gets the delay cell between its driver
  # and the port, when the port is its net's only load. The repaired top of
  # 619d013 missed output hold at sign-off by up to 0.040 ns at 16 scan_out
  # ports (runs/route_14.rst, section 8); one dlygate4sd1_1 on scan_out[5]
  # gave 0.083 ns in a trial session.
  set port_added 0
  foreach name [dict keys $hold_ports] {
    set port [get_ports $name]
    if {[get_property $port direction] ne "output"} {
      utl::warn FLW 955 "hold at input port $name is left"
      continue
    }
    set setup [get_property $port slack_max]
    if {$setup ne "INF" && $setup <= $::env(TOP_POST_HOLD_SETUP)} {
      utl::warn FLW 982 "hold at $name left for setup slack $setup ns"
      continue
    }
    set net [get_nets $name]
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      utl::warn FLW 954 "hold at $name left: its net has other loads"
      continue
    }
    insert_buffer -buffer_cell $::env(TOP_POST_HOLD_CELL) -net $net \
      -buffer_name post_port_hold_$port_added -net_name post_port_hold_net_$port_added
    incr port_added
  }
  utl::info FLW 953 "delay cells added for output hold: $port_added"
}

# The pass's buffers give slice and SRAM pins new nets and slice outputs new
# loads; each gets the antenna diode that it lacks (diodes.tcl), and it is
# legalized with the new cells below.
source [file join [file dirname [info script]] diodes.tcl]
boundary_diodes
global_connect

set resized 0
set added 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      incr added
    }
    continue
  }
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    utl::info FLW 970 "$name: [dict get $masters $name] to [[$inst getMaster] getName]"
    incr resized
  } elseif {[dict get $places $name] ne [$inst getLocation]} {
    utl::info FLW 969 "$name: moved from [dict get $places $name] to [$inst getLocation]"
    incr moved
  } else {
    $inst setPlacementStatus LOCKED
  }
}
utl::info FLW 971 "cells resized: $resized; cells moved: $moved; cells added: $added"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------
# The incremental global route gives the changed nets their guides. The
# detailed router routes every net that has a guide, so TOP_POST_ROUTE =
# changed takes the guides off every net that keeps its wires, and the
# wires out of every changed net; TOP_POST_ROUTE = all takes every wire out
# and routes the whole top again from its guides.
# Nets with pins and no wires, counted around the incremental global route
proc open_nets {} {
  global block
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      incr count
    }
  }
  return $count
}
set open_before_grt [open_nets]
global_route -end_incremental
utl::info FLW 939 "nets with pins and no wires: $open_before_grt before the incremental global route, [open_nets] after it"

# Antenna faults on the wires as they stand (acc_wdata[50] on the repair
# stage's top) get their diodes before the route, so that the wires beside
# the new diodes are routed again with the changed nets below. Diodes placed
# after the route stood under kept wires that the router could not move:
# one round of them in eco_post_3 took its route from 6 faults to 44.
# As in the repair stage, a net within TOP_ANTENNA_MARGIN percent of the
# ratio gets its diode (config.mk says why). An antenna pass in which no net
# is within the margin, no cell changed and the route before it ended with
# no fault writes nothing, and marks the database clean for the passes
# after it.
set antenna_repaired [repair_antennas -ratio_margin $::env(TOP_ANTENNA_MARGIN)]
utl::info FLW 929 "antenna repair within $::env(TOP_ANTENNA_MARGIN)% of the ratio: [expr {$antenna_repaired ? {diodes added} : {no net}}]"
# (the pass ends below, once the route faults before it are read).

# A new, resized or moved cell can stand under a kept wire: the first route
# of eco_post_3 ended with 6 Metal2 faults beside such cells, which the
# router could not clear, since it routes only the nets that have a guide.
# Kept nets whose Metal1 or Metal2 wires or Via1 cuts come within
# TOP_POST_CLEAR um of such a cell keep their guides and are routed again.
set dbu [$block getDbUnitsPerMicron]
set clear [expr {round($::env(TOP_POST_CLEAR) * $dbu)}]
set boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] &&
      [dict get $masters $name] eq [[$inst getMaster] getName] &&
      [dict get $places $name] eq [$inst getLocation]} continue
  if {[[$inst getMaster] isFiller] || [$inst getPlacementStatus] ne "PLACED"} continue
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $clear}] [expr {[$box yMin] - $clear}] \
                      [expr {[$box xMax] + $clear}] [expr {[$box yMax] + $clear}]]
}
proc wire_near {net boxes layers} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set dec [odb::dbWireDecoder]
  $dec begin $wire
  set layer ""
  set last ""
  while {1} {
    set op [$dec next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION ||
        $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set layer [[$dec getLayer] getName]
      set last ""
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$dec getPoint] 0 1]
      if {$layer in $layers} {
        set from [expr {$last eq "" ? $point : $last}]
        set x1 [expr {min([lindex $from 0], [lindex $point 0])}]
        set x2 [expr {max([lindex $from 0], [lindex $point 0])}]
        set y1 [expr {min([lindex $from 1], [lindex $point 1])}]
        set y2 [expr {max([lindex $from 1], [lindex $point 1])}]
        foreach area $boxes {
          lassign $area a1 b1 a2 b2
          if {$x2 >= $a1 && $x1 <= $a2 && $y2 >= $b1 && $y1 <= $b2} {
            return 1
          }
        }
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$dec getVia] : [$dec getTechVia]}]
      if {[$via getBottomLayer] ne "NULL" && [[$via getBottomLayer] getName] in $layers} {
        set layer [[$via getTopLayer] getName]
        if {$last ne ""} {
          lassign $last x y
          foreach area $boxes {
            lassign $area a1 b1 a2 b2
            if {$x >= $a1 && $x <= $a2 && $y >= $b1 && $y <= $b2} {
              return 1
            }
          }
        }
      }
    }
  }
  return 0
}

# A kept net's guides are saved and taken off, so that the router leaves its
# wires as they are.
proc hold_guides {net} {
  global saved_guides
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
                         [$box xMax] [$box yMax] [$guide isCongested]]
  }
  dict set saved_guides [$net getName] $guides
  $net clearGuides
}

# A fault that the source database's last route left between two nets
# stays, since the router moves only the nets that have a guide: the
# repair stage's route of 619d013 ended with 6 Metal2 faults in lane 3's
# return logic (runs/route_14.rst, section 7). The nets named in the faults
# of the route before this pass (TOP_POST_SOURCE_FAULTS: the repair stage's
# for the repair pass, the last pass's for an antenna pass), and the nets
# with wires within TOP_POST_CLEAR um of one on its layer or the routing
# layers right below and above it, are routed again with the changed nets.
# With every layer from Metal1 to Metal5 (post18), 45 nets were taken at
# those 6 faults, 16 of them only for Metal4 or Metal5 wires passing over,
# and the first route left Metal5 shorts over the SRAM of pair 1 between such
# nets; the rounds after it went from 5 faults to 10, then 34 violations in
# their third route. The report must be there: the router writes it, empty
# when its route ended clean.
proc route_faults {report} {
  set faults {}
  if {![file exists $report]} {
    return $faults
  }
  set in [open $report]
  set nets {}
  while {[gets $in line] >= 0} {
    if {[string match {violation type:*} $line]} {
      set nets {}
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set nets {}
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[string match net:* $source]} {
          lappend nets [string range $source 4 end]
        }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      lappend faults [list $nets $x1 $y1 $x2 $y2 $layer]
    }
  }
  close $in
  return $faults
}
# The routing layers at a fault: its own and the ones right below and above
# for a fault on a routing layer, the two it joins for one on a cut layer
proc fault_layers {name} {
  set tech [ord::get_db_tech]
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    utl::error FLW 973 "route fault on layer $name, which the technology does not have"
  }
  if {[$layer getType] eq "ROUTING"} {
    set levels [list [expr {[$layer getRoutingLevel] - 1}] [$layer getRoutingLevel] \
                     [expr {[$layer getRoutingLevel] + 1}]]
  } else {
    set levels [list [[$layer getLowerLayer] getRoutingLevel] [[$layer getUpperLayer] getRoutingLevel]]
  }
  set names {}
  foreach other [$tech getLayers] {
    if {[$other getType] eq "ROUTING" && [$other getRoutingLevel] in $levels} {
      lappend names [$other getName]
    }
  }
  return $names
}
# Fault boxes, widened by TOP_POST_CLEAR, by the set of layers at them
# (a dict of layer list to boxes), and the nets that the faults name
proc fault_areas {faults clear} {
  global dbu
  set areas [dict create]
  set names [dict create]
  foreach fault $faults {
    lassign $fault nets x1 y1 x2 y2 layer
    foreach name $nets {
      dict set names $name 1
    }
    dict lappend areas [fault_layers $layer] \
      [list [expr {round($x1 * $dbu) - $clear}] [expr {round($y1 * $dbu) - $clear}] \
            [expr {round($x2 * $dbu) + $clear}] [expr {round($y2 * $dbu) + $clear}]]
  }
  return [list $areas $names]
}
proc wire_near_faults {net areas} {
  dict for {layers boxes} $areas {
    if {[wire_near $net $boxes $layers]} {
      return 1
    }
  }
  return 0
}
set source_report $::env(TOP_POST_SOURCE_FAULTS)
if {![file exists $source_report]} {
  utl::error FLW 973 "no route fault report of the source database: $source_report"
}
set source_faults [route_faults $source_report]
set in [open $source_report]
set listed [regexp -all -line {^violation type:} [read $in]]
close $in
if {$listed != [llength $source_faults]} {
  utl::error FLW 973 "$source_report lists $listed faults, of which [llength $source_faults] were read"
}
lassign [fault_areas $source_faults $clear] source_areas source_names
utl::info FLW 974 "faults of the source route: [llength $source_faults] ($source_report)"
if {$pass eq "antenna" && !$antenna_repaired && !$resized && !$added && !$moved &&
    [llength $source_faults] == 0} {
  set marker [open $antenna_clean w]
  puts $marker "no net within $::env(TOP_ANTENNA_MARGIN)% of the antenna ratio"
  close $marker
  utl::info FLW 967 "antenna pass: no net within the margin, no cell changed and no route fault, the database is kept as it is"
  exit
}

set wired 0
set kept 0
set beside 0
set at_faults 0
set open_before 0
set saved_guides [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {!([dict exists $before $name] && [dict get $before $name] eq [net_signature $net])}]
  # A net with pins and no wires at this point has lost them since the
  # database was read, and is routed again like a changed net. In post22,
  # 22 nets whose pins were as before had no wires here and were kept, so
  # no route was given them; among them pairs at the B1 and B2 inputs of
  # one a22oi_1 (u_ahb_target/_220_ and _221_), as a pin swap of the setup
  # repair that is taken back leaves them (runs/route_14.rst, section 11).
  if {!$changed && [$net getWire] eq "NULL" &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    set changed 1
    incr open_before
  }
  if {!$changed && $::env(TOP_POST_ROUTE) ne "all" && [wire_near $net $boxes {Metal1 Metal2}]} {
    set changed 1
    incr beside
  }
  if {!$changed && $::env(TOP_POST_ROUTE) ne "all" && [llength $source_faults] &&
      ([dict exists $source_names $name] || [wire_near_faults $net $source_areas])} {
    set changed 1
    incr at_faults
  }
  if {$::env(TOP_POST_ROUTE) eq "all" || $changed} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr wired
  } else {
    hold_guides $net
    incr kept
  }
}
utl::info FLW 972 "nets routed again: $wired, $open_before of them without wires before the route, $beside for their wires beside [llength $boxes] new, resized or moved cells and $at_faults at the source route's faults; nets kept as routed: $kept"

set route_report $::env(REPORTS_DIR)/eco_post_route_drc.rpt
set route_args [list -output_drc $route_report -droute_end_iter $::env(TOP_ECO_ROUTE_PASSES) -verbose 1]
# Each route writes its faults anew; the file goes first, so that a route
# with none leaves no faults of an earlier one behind.
set route_count 0
#
# After each route the nets that it routed become kept nets too, and only
# the nets that a later round takes the wires out of get their guides back.
# A route with the guides of the nets routed before still on (the diode
# round of eco_post_13 and the second of eco_post_14) left 5 and 7 of them
# with no wire at all, though it ended with no fault: their total wire
# length fell by 1,200 um in eco_post_13, and sign-off's parasitics check
# found the 7 nets of eco_post_14 unrouted (runs/route_12.rst).
# Every net that a route of this pass was given, to tell of a net left
# without wires whether it was routed or kept
set routed_names [dict create]
proc route_again {} {
  global route_args route_report route_count block routed_names
  file delete -force $route_report
  detailed_route {*}$route_args
  if {[file exists $route_report]} {
    file copy -force $route_report [file rootname $route_report]_$route_count.rpt
  }
  incr route_count
  set routed 0
  set open 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || ![llength [$net getGuides]]} continue
    hold_guides $net
    incr routed
    dict set routed_names [$net getName] 1
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      incr open
    }
  }
  set block_open 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      incr block_open
    }
  }
  utl::info FLW 965 "route [expr {$route_count}]: its $routed nets are kept from here on; $open of them have no wires, $block_open nets of the block have none"
}
route_again

# Faults that the router leaves between a new route and a kept wire stay,
# since it moves only the nets that have a guide (eco_post_4: 682 faults in
# the first pass, 37 left after 24). After each route, the kept nets named
# in a fault or with wires within TOP_POST_CLEAR um of one lose their wires,
# get their guides back and are routed again, for TOP_POST_RIPUP_ROUNDS,
# with the layers of each fault as for the source route's faults above.
# The distance can grow by TOP_POST_CLEAR_GROWTH in each round (post.mk
# says what a growth of 3 did).
# A kept net's saved guides, given back when its wires are taken out
proc restore_guides {name} {
  global saved_guides block
  if {![dict exists $saved_guides $name]} {
    return
  }
  set net [$block findNet $name]
  foreach guide [dict get $saved_guides $name] {
    lassign $guide layer via_layer x1 y1 x2 y2 congested
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested
  }
  dict unset saved_guides $name
}
proc clear_faults {} {
  global saved_guides route_report block dbu
  for {set round 0} {$round < $::env(TOP_POST_RIPUP_ROUNDS)} {incr round} {
    set faults [route_faults $route_report]
    if {![llength $faults]} break
    set round_clear [expr {round($::env(TOP_POST_CLEAR) * pow($::env(TOP_POST_CLEAR_GROWTH), $round) * $dbu)}]
    lassign [fault_areas $faults $round_clear] areas names
    set ripped 0
    dict for {name guides} $saved_guides {
      set net [$block findNet $name]
      if {$net eq "NULL"} continue
      if {!([dict exists $names $name] || [wire_near_faults $net $areas])} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      restore_guides $name
      incr ripped
    }
    utl::info FLW 975 [format "route round %d: %d faults; kept nets within %.1f um routed again: %d" \
      [expr {$round + 1}] [llength $faults] [expr {$round_clear / double($dbu)}] $ripped]
    if {!$ripped} break
    route_again
  }
}
clear_faults

# Antenna faults of the new routes are left to the antenna pass, which
# starts in a session of its own and puts their diodes in before its route;
# make top-eco-post runs it up to four times after the repair pass, and a
# pass with no fault writes nothing. Jumpers alone (repair_antennas
# -jumper_only) changed nothing in three rounds on the one fault of
# eco_post_7 (acc_wdata[58]). Diodes with a new route of the kept nets at
# their route faults alone (eco_post_9) left 4 to 6 route faults that no
# round cleared (runs/route_11.rst, section 3). A diode put in before the
# first route of a session, with the kept nets beside it routed again,
# routed clean and lost no wire each time (acc_wdata[50] in eco_post_7,
# acc_wdata[58] in eco_post_11, bank_data[486] in eco_post_13), but a kept
# net routed again beside the diodes can break the rule on its new route,
# so the passes go on until none does. The same diode rounds within one
# session, after a route (eco_post_13 to eco_post_15), left 5 to 12 nets
# with no wire at all near the new diodes, though each route ended with no
# fault (runs/route_12.rst).
# Every net with two or more pins must have wires: the router counts no open
# as a fault. Nets left without are routed again once, and the stage stops
# if any is still without.
proc unwired_nets {} {
  global block
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}
set unwired [unwired_nets]
if {[llength $unwired]} {
  set kept_open 0
  foreach name $unwired {
    if {![dict exists $routed_names $name]} {
      incr kept_open
    }
  }
  utl::warn FLW 964 "nets without wires after the route: [llength $unwired], $kept_open of them never given to a route of this pass ([lrange $unwired 0 9]); routed again"
  foreach name $unwired {
    restore_guides $name
  }
  route_again
  clear_faults
  set unwired [unwired_nets]
  if {[llength $unwired]} {
    utl::error FLW 963 "nets still without wires: [llength $unwired] ([lrange $unwired 0 9])"
  }
}
utl::info FLW 962 "every net with two or more pins has wires"
check_antennas
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The kept nets get their guides back, so that the database can start a
# later run of this stage: without them its incremental global route
# stopped at once (eco_post_8, on eco_post_7's database).
dict for {name guides} $saved_guides {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach guide $guides {
    lassign $guide layer via_layer x1 y1 x2 y2 congested
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested
  }
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# The repaired top timed on its new extracted wires, after the database is
# written, as in the repair stage
read_extracted 6_post_after
report_slack
