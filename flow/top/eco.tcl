# ---------------------------------------------------------------------------
# eco.tcl
# Timing repair on the routed top
# ---------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
# The constraints are read once, from the project's SDC below, and not also
# from the database's own SDC (6_1_fill.sdc, written by the stage before).
# That one sets the port budgets with a reference pin, and the project's SDC
# sets them again: OpenSTA replaces such an input delay but keeps its
# reference, and crashes some time after, as sign-off's constraint helper
# (at_mean_arrival) warns. The last repair's first antenna pass of the run at
# 19dec80 stopped so, in enqueueRefPinInputDelays (ORD-2018, and signal 11 in
# its trials), runs/route_17.rst.
set none $::env(RESULTS_DIR)/6_eco_none.sdc
set out [open $none w]
puts $out "# empty: [info script] reads the project's SDC"
close $out
load_design 6_1_fill.odb [file tail $none]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The routing layers and capacity adjustments of the flow's global route
source $::env(FASTROUTE_TCL)

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Parasitics of the routed wires
# ---------------------------------------------------------------------------
# Nets that the repair changes are estimated from placement; every other net
# keeps the extracted parasitics (read_extracted, eco_common.tcl).
source [file join [file dirname [info script]] eco_common.tcl]
estimate_parasitics -placement
read_extracted 6_eco_before
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 2

# ---------------------------------------------------------------------------
# Net signatures before the repair
# ---------------------------------------------------------------------------
# A net whose pins change or whose cells move loses its wires, and the
# router routes it again. Every other net keeps its wires.
set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_signature $net]
}

# ---------------------------------------------------------------------------
# Fanout-one buffer runs
# ---------------------------------------------------------------------------
# Runs of buffers that each drive one buffer, longer than three, are listed
# in a report. Those built by the timing repair (rebuffer*) add delay, not
# drive, and are taken out.
proc single_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

proc buffer_runs {} {
  set runs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![single_buffer $inst]} continue
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [$input getSigType] eq "CLOCK"} continue
    if {[llength [$input getITerms]] == 2} {
      set starts 1
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal] && [single_buffer [$iterm getInst]]} {
          set starts 0
        }
      }
      if {!$starts} continue
    }
    set run [list $inst]
    while {1} {
      set output [[[lindex $run end] findITerm X] getNet]
      if {$output eq "NULL" || [llength [$output getITerms]] != 2} break
      set next ""
      foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} {
          set next [$iterm getInst]
        }
      }
      if {$next eq "" || ![single_buffer $next]} break
      lappend run $next
    }
    if {[llength $run] > 3} {
      lappend runs $run
    }
  }
  return $runs
}

proc report_buffer_runs {file} {
  set out [open $file w]
  set runs [buffer_runs]
  puts $out "fanout-one buffer runs longer than three: [llength $runs]"
  foreach run $runs {
    puts $out "[llength $run] [[lindex $run 0] getName] ... [[lindex $run end] getName]:\
      [join [lsort -unique [lmap inst $run {[$inst getMaster] getName}]] { }]"
  }
  close $out
  return $runs
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Only new and resized cells move in legalization. Unlocked cells were tried
# (the repair moves drivers too), but the repair then stopped with GRT-0703 on
# a moved driver of a routed net, and a whole new global route afterwards
# changed every net's parasitics under the repair: sign-off hold went from
# +0.050 ns on the stage's timer to -0.300 ns (runs/route_5.rst).
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}

global_route -start_incremental

# ---------------------------------------------------------------------------
# Clock gates far from their trees
# ---------------------------------------------------------------------------
# A clock gate whose first tree buffer stands at the centroid of registers
# spread over the column drives a long wire from its weak output (the
# arbiter's: 889 um, 315 fF, 1.6 ns of gate delay and 2 ns of slew at
# slow_1p08V_125C in the first routed top). A strong buffer beside each gate
# whose output net spans more than 150 um drives that wire instead.
set gate_buffers 0
foreach inst [$block getInsts] {
  if {![string match "sg13g2_slgcp_*" [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$span <= 150} continue
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$net getName]] \
    -location [list [expr {$x / double($dbu) + 4}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_gclk_$gate_buffers -net_name eco_gclk_net_$gate_buffers
  utl::info FLW 984 [format "%s: output net spans %.0f um, buffered" [$inst getName] $span]
  incr gate_buffers
}
utl::info FLW 985 "clock gates buffered: $gate_buffers"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ---------------------------------------------------------------------------
# Clock sinks far from their drivers
# ---------------------------------------------------------------------------
# Some registers at the pair channels' mouths hang from an upper tree net, up
# to 650 um from its buffer, and one reached 574 ps of clock slew at
# typ_1p20V_25C against 150. Registers whose clock slew at the slow corner
# is over TOP_ECO_SINK_SLEW get a buffer beside them, one for the far
# registers of each net.
# Only the first round makes these structural fixes: on its own output the
# insertion stopped with EST-0104.
set slow_sinks [dict create]
foreach pin [expr {$::env(TOP_ECO_FIXES) ? [all_registers -clock_pins] : {}}] {
  if {[get_property $pin slew_max] <= $::env(TOP_ECO_SINK_SLEW)} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {![string match "sg13g2_*df*" [[[$iterm getInst] getMaster] getName]]} continue
  dict lappend slow_sinks [[$iterm getNet] getName] $pin
}
# The far registers of one net can lie apart from each other too: with one
# buffer at their centroid, four registers of the ramp access stood 306 to
# 487 um from it and reached 204 ps of clock slew at typ_1p20V_25C (eco_6c).
# They are grouped by place, each group within TOP_ECO_SINK_CLUSTER of its
# first register, and each group gets its own buffer.
set sink_buffers 0
dict for {name pins} $slow_sinks {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} continue
  lassign [$driver getAvgXY] ok dx dy
  set groups {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
    if {(abs($x - $dx) + abs($y - $dy)) / double($dbu) <= $::env(TOP_ECO_SINK_REACH)} continue
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] gx gy members
      if {(abs($x - $gx) + abs($y - $gy)) / double($dbu) <= $::env(TOP_ECO_SINK_CLUSTER)} {
        lset groups $index [list $gx $gy [linsert $members end $pin]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $pin]]
    }
  }
  foreach group $groups {
    set far [lindex $group 2]
    set xs [lmap pin $far {lindex [[sta::sta_to_db_pin $pin] getAvgXY] 1}]
    set ys [lmap pin $far {lindex [[sta::sta_to_db_pin $pin] getAvgXY] 2}]
    set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / double($dbu)}] \
                       [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / double($dbu)}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $far -location $location \
      -buffer_name eco_sink_$sink_buffers -net_name eco_sink_net_$sink_buffers
    [[sta::sta_to_db_pin [lindex $far 0]] getNet] setSigType CLOCK
    utl::info FLW 988 "$name: [llength $far] registers with a slow clock edge, buffered"
    incr sink_buffers
  }
}
utl::info FLW 989 "clock sinks buffered: $sink_buffers"

# ---------------------------------------------------------------------------
# Long clock-gate enables
# ---------------------------------------------------------------------------
# A lane start gate's enable came from a nand3_1 over 541 um, and reached
# 3.0 ns of slew at sign-off. The repair times a net that it changed from
# placement, and routed nets here reached 1.4 to 3 times their placed length,
# so an enable net longer than 200 um whose slew at the slow corner is over
# TOP_ECO_ENABLE_SLEW gets a strong buffer beside its gates.
set enable_buffers 0
foreach inst [expr {$::env(TOP_ECO_FIXES) ? [$block getInsts] : {}}] {
  if {![string match "sg13g2_slgcp_*" [[$inst getMaster] getName]] &&
      ![string match "sg13g2_lgcp_*" [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GATE] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] < 2} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$span <= 200} continue
  if {[get_property [get_pins "[$inst getName]/GATE"] slew_max] <= $::env(TOP_ECO_ENABLE_SLEW)} continue
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GATE"} {
      lappend gates [get_pins "[[$iterm getInst] getName]/GATE"]
    }
  }
  if {![llength $gates]} continue
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $gates \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 4}]] \
    -buffer_name eco_enable_$enable_buffers -net_name eco_enable_net_$enable_buffers
  utl::info FLW 990 [format "%s: enable net spans %.0f um, buffered" [$net getName] $span]
  incr enable_buffers
}
utl::info FLW 991 "clock-gate enables buffered: $enable_buffers"

# ---------------------------------------------------------------------------
# Port registers
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] port_registers.tcl]
if {$::env(TOP_ECO_FIXES)} {
  utl::info FLW 962 "port delay buffers: [delay_early_port_registers eco_port_delay]"
}

# ---------------------------------------------------------------------------
# SRAM outputs with long wires
# ---------------------------------------------------------------------------
# A paint store data output drove one buffer 275 um away and carried 80.6 fF
# on the extracted wire at slow_1p08V_125C, against the 64 fF that the
# constraints hold it to (eco_6c); the repair buffers no net that a macro
# drives. Every SRAM output whose farthest load lies more than
# TOP_ECO_SRAM_REACH from its pin gets a buffer beside the pin, which then
# drives the wire.
set sram_buffers 0
foreach inst [$block getInsts] {
  if {![string match "RM_IHPSG13_*" [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lassign [$iterm getAvgXY] ok px py
    set reach 0.0
    set loads {}
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      lassign [$load getAvgXY] ok x y
      set reach [expr {max($reach, (abs($x - $px) + abs($y - $py)) / double($dbu))}]
      lappend loads [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    }
    if {$reach <= $::env(TOP_ECO_SRAM_REACH) || ![llength $loads] || [llength [$net getBTerms]]} continue
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
      -location [list [expr {$px / double($dbu)}] [expr {$py / double($dbu) - 3}]] \
      -buffer_name eco_sram_$sram_buffers -net_name eco_sram_net_$sram_buffers
    incr sram_buffers
  }
}
utl::info FLW 963 "SRAM outputs buffered at the pin: $sram_buffers"

# ---------------------------------------------------------------------------
# Hold delay on shared nets
# ---------------------------------------------------------------------------
# The hold repair padded a scan input (SCD) from a net that also fed logic,
# with its delay cells at the driver: the span controller's phase[0] lost
# 1.43 ns on its setup paths for a scan hold that kept 0.46 ns to spare. A
# load behind a run of hold cells that is no scan input and misses setup
# moves in front of the run where its hold slack keeps TOP_ECO_HOLD_MARGIN.
proc move_ahead_of_hold_cells {setup_limit} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![hold_cell $inst]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} continue
    set head [[$inst findITerm A] getNet]
    set first $inst
    while {1} {
      set driver [net_driver $head]
      if {$driver eq "" || ![hold_cell $driver] || [llength [$head getITerms]] != 2} break
      set first $driver
      set head [[$driver findITerm A] getNet]
    }
    set run_delay [expr {[get_property [sta_pin [$inst findITerm X]] arrival_min_rise]
                         - [get_property [sta_pin [$first findITerm A]] arrival_min_rise]}]
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
      set pin [sta_pin $iterm]
      set setup [get_property $pin slack_max]
      set hold [get_property $pin slack_min]
      if {$setup eq "INF" || $setup >= $setup_limit || $hold eq "INF"} continue
      if {$hold - $run_delay < $::env(TOP_ECO_HOLD_MARGIN)} continue
      $iterm disconnect
      $iterm connect $head
      utl::info FLW 993 [format "%s moved ahead of %.3f ns of hold cells (setup %.3f, hold %.3f ns)" \
        [get_full_name $pin] $run_delay $setup $hold]
      incr moved
    }
  }
  return $moved
}
utl::info FLW 994 "loads moved ahead of hold cells: [move_ahead_of_hold_cells 0]"

# The worst setup paths of the first repaired top ran through buffers from
# placement with 1.2 to 1.5 ns of slew on 230 to 243 fF, inside the limits
# less the flow's margins, which the setup repair then timed from placement
# once it had changed their nets. This repair sees every net extracted, so
# it holds slew to TOP_ECO_SLEW_MARGIN percent under the limit.
repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(TOP_ECO_SLEW_MARGIN)

# The repair's buffering, on nets that it times from placement beside
# neighbours that keep their extracted wires, strung up to 23 buf_1 on one
# path in an earlier run, each one seen as a gain, so the repair here only
# sizes, swaps and clones. Buffer runs from the flow stay: taking them out
# of the routed nets stopped the incremental global route (GRT-0703).
report_buffer_runs $::env(REPORTS_DIR)/eco_buffer_runs_before.txt
repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffering

# Delay cells on setup paths are sized down (trim_delay_cells, eco_common.tcl).
# Within the setup margin alone (eco_6f) four such cells stayed on a ramp
# bank's read data, since this timer read the path above the margin where
# sign-off read -0.028 ns.
utl::info FLW 997 "delay cells sized down on setup paths: [trim_delay_cells $::env(TOP_ECO_TRIM_SETUP) $::env(TOP_ECO_TRIM_HOLD)]"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# The setup repair sizes loads up, and a weak driver ahead of them then runs
# slow: an a22oi_1 reached 1.23 ns of slew on 94 fF at sign-off (eco_6c). The
# design repair runs once more on the sized netlist.
repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(TOP_ECO_SLEW_MARGIN)
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN)
# The hold repair shares its delay cells between a scan input and the logic
# on the same net: in eco_6d two of them, 1.46 ns at the slow corner, sat on
# the span controller's phase[1] ahead of its admission logic, whose setup
# then missed by 0.443 ns at sign-off where the repair's own timer had kept
# its margin. Loads within the setup margin move ahead of such cells too.
utl::info FLW 995 "loads moved ahead of the hold repair's cells: [move_ahead_of_hold_cells $::env(TOP_ECO_SETUP_MARGIN)]"

# repair_timing can leave hold endpoints behind (RSZ-0064): the arbiter's
# gated clock branch arrives about 1.2 ns after the lane queues that feed its
# scan inputs. Each such endpoint gets a delay cell at its own pin, one a
# round, while its setup slack keeps a nanosecond for the cell.
set hold_added [endpoint_hold_cells sg13g2_dlygate4sd3_1 1.0 $::env(TOP_ECO_HOLD_MARGIN) eco_hold]
utl::info FLW 983 "delay cells added for hold: $hold_added"

# ---------------------------------------------------------------------------
# Antenna diodes of the slice inputs
# ---------------------------------------------------------------------------
# Each slice input has a diode just outside its pin (diodes.tcl). The
# design repair, buffering such a net, moved nine of them onto the new
# buffer's output, away from the pin (eco_6c). A diode whose net no longer
# reaches a slice pin goes back to the net of the nearest slice input within
# 20 um.
set slice_inputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "paint_slice"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getIoType] ne "INPUT"} continue
    if {[[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} continue
    lassign [$iterm getAvgXY] ok x y
    lappend slice_inputs [list $x $y $iterm]
  }
}
set diodes_moved 0
set diodes_left 0
foreach inst [$block getInsts] {
  if {![string match "slice_antenna_*" [$inst getName]]} continue
  set anode [$inst findITerm A]
  set net [$anode getNet]
  set on_slice 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "paint_slice"} {
        set on_slice 1
      }
    }
  }
  if {$on_slice} continue
  lassign [$inst getLocation] ax ay
  set best ""
  set best_distance 1e12
  foreach entry $slice_inputs {
    lassign $entry x y iterm
    set distance [expr {(abs($x - $ax) + abs($y - $ay)) / double($dbu)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $iterm
    }
  }
  if {$best ne "" && $best_distance <= 20} {
    $anode disconnect
    $anode connect [$best getNet]
    incr diodes_moved
  } else {
    incr diodes_left
  }
}
utl::info FLW 964 "slice input diodes moved back to their pins' nets: $diodes_moved; on other nets: $diodes_left"

# ---------------------------------------------------------------------------
# Fanout
# ---------------------------------------------------------------------------
# The setup repair's buffer removal can hand a buffer's loads to its driver:
# wire31372 drove 9 loads against the Liberty limit of 8 (eco_6c). The
# repair counts antenna diodes as loads and sign-off does not, so the count
# here is of signal inputs and output ports. A net over 8 gives the loads
# with the most setup slack to a new buffer, 8 at most each, until it fits.
proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    lappend loads $iterm
  }
  return $loads
}
set fanout_buffers 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set loads [signal_loads $net]
  set count [expr {[llength $loads] + [llength [$net getBTerms]]}]
  while {$count > 8} {
    set ranked {}
    foreach iterm $loads {
      set slack [get_property [sta_pin $iterm] slack_max]
      lappend ranked [list [expr {$slack eq "INF" ? 1e9 : $slack}] $iterm]
    }
    set ranked [lsort -real -decreasing -index 0 $ranked]
    set moved_loads [lrange $ranked 0 [expr {min($count - 8, 7)}]]
    set pins [lmap entry $moved_loads {sta_pin [lindex $entry 1]}]
    set xs [lmap entry $moved_loads {lindex [[lindex $entry 1] getAvgXY] 1}]
    set ys [lmap entry $moved_loads {lindex [[lindex $entry 1] getAvgXY] 2}]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins \
      -location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / double($dbu)}] \
                      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / double($dbu)}]] \
      -buffer_name eco_fanout_$fanout_buffers -net_name eco_fanout_net_$fanout_buffers
    utl::info FLW 965 "[$net getName]: $count loads, [llength $pins] moved to a buffer"
    incr fanout_buffers
    set loads [signal_loads $net]
    set count [expr {[llength $loads] + [llength [$net getBTerms]]}]
  }
}
utl::info FLW 966 "buffers for fanout: $fanout_buffers"
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

# ---------------------------------------------------------------------------
# Antenna diodes at the macro pins
# ---------------------------------------------------------------------------
# The repair's buffers give slice and SRAM pins new nets and slice outputs
# new loads; each gets the diode that it lacks (diodes.tcl).
source [file join [file dirname [info script]] diodes.tcl]
boundary_diodes
global_connect

# ---------------------------------------------------------------------------
# Cells beside the SRAMs' side edges
# ---------------------------------------------------------------------------
# A cell 2.08 um from an SRAM's side edge left less than the 1.8 um of PWell
# that rule NW.b1 wants between its NWell and the SRAM's (sign-off DRC of the
# first routed top). Strips of 2.6 um along both side edges of every SRAM
# are blocked, and the cells in them move out in legalization.
set strip [expr {round(2.6 * $dbu)}]
set strips {}
foreach inst [$block getInsts] {
  if {![string match "RM_IHPSG13_*" [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  foreach {x1 x2} [list [expr {[$box xMin] - $strip}] [$box xMin] [$box xMax] [expr {[$box xMax] + $strip}]] {
    odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]
    lappend strips [list $x1 [$box yMin] $x2 [$box yMax]]
  }
}
set freed 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "LOCKED"} continue
  set box [$inst getBBox]
  foreach area $strips {
    lassign $area x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      $inst setPlacementStatus PLACED
      incr freed
      break
    }
  }
}
utl::info FLW 986 "cells moved out of the strips beside the SRAMs: $freed"

# A cell that the repair resized keeps LOCKED, and legalization could not
# move it off the neighbours that its wider master covers (52 overlaps at
# the end of an earlier run): every resized cell is freed too.
set resized 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "LOCKED"} continue
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    incr resized
  }
}
utl::info FLW 987 "resized cells free to move in legalization: $resized"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
# Legal placement is checked here, before the long detailed route.
check_placement -verbose

# Every net is routed again in detail, from its global-route guides (the
# flow's, or the incremental global route's where the repair changed the
# net). The detailed router routes every net that has a guide, so wires
# kept from the first route ended up doubled (793,206 violations in the
# first pass of such a run), and it cannot read back some of its own wires
# at the SRAM and slice pins and at the ports (DRT-1010, "unsupported
# non-orthogonal wire").
# The incremental global route first routes the nets that the repair changed;
# taking every wire out before it would make it route all nets at once
# (GRT-0232).
global_route -end_incremental

set touched 0
set wired 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {!([dict exists $before $name] && [dict get $before $name] eq [net_signature $net])} {
    incr touched
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wired
  }
}
utl::info FLW 980 "nets changed by the repair: $touched; wires taken out for a new detailed route: $wired"

# ---------------------------------------------------------------------------
# Detailed route, antenna repair as in the flow's route stage, fill
# ---------------------------------------------------------------------------
# The router's last passes took up to 8 minutes each for the last 7 of its
# violations (iterations 25 to 41 of a 64-pass run), so the passes are
# bounded by TOP_ECO_ROUTE_PASSES.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
                  -droute_end_iter $::env(TOP_ECO_ROUTE_PASSES) -verbose 1]
detailed_route {*}$route_args
# One net of eco_6e kept its Metal2 violation through three rounds of the
# default repair, in the crowded ramp access logic, so rounds after the
# second may also place jumpers in congested gcells. Each round repairs the
# nets within TOP_ANTENNA_MARGIN percent of the ratio (config.mk says why),
# and the rounds end when a round finds none.
for {set round 0} {$round < $::env(TOP_ECO_ANTENNA_ROUNDS)} {incr round} {
  if {$round < 2} {
    set repaired [repair_antennas -ratio_margin $::env(TOP_ANTENNA_MARGIN)]
  } else {
    set repaired [repair_antennas -ratio_margin $::env(TOP_ANTENNA_MARGIN) -allow_congestion]
  }
  if {!$repaired} break
  detailed_route {*}$route_args
}
check_antennas
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

report_buffer_runs $::env(REPORTS_DIR)/eco_buffer_runs.txt
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# The repaired top timed on its own extracted wires, as the repair's own
# figure to set beside sign-off's: the repair above read the nets it changed
# from placement. The database is written before the extraction: written
# after it (0957107), its wires broke the minimum-area rules on Metal2 to
# Metal4 at 9,545 places of sign-off's routing check and 49,113 of its DRC,
# and eco_6f's database, clean before, broke them the same way once
# extracted and written again.
read_extracted 6_eco_after
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 2
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
