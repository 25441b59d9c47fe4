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

# ---------------------------------------------------------------------------
# Leaf and chain buffers of the tree sized down (clock_sizing.tcl)
# ---------------------------------------------------------------------------
# Before the tree's arrivals are measured, so that the latency steps below
# and the timing repair after them work on the smaller cells.
source [file join $::top_flow_dir clock_sizing.tcl]
lassign [size_clock_buffers $::env(TOP_CLOCK_SMALL_CELL) $::env(CTS_CLUSTER_SIZE)] sized_leaves sized_chains
utl::info FLW 928 "clock buffers to $::env(TOP_CLOCK_SMALL_CELL): $sized_leaves leaf buffers,\
  $sized_chains delay buffers with one load"

# the planned latencies of flow.sdc give way to the built tree
unset_clock_latency [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
                       -filter "name == A_CLK"]
unset_clock_latency [get_pins u_slice*/paint_clk]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_wns

# ---------------------------------------------------------------------------
# Mean register clock arrival
# ---------------------------------------------------------------------------
proc mean_arrival {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock paint_clk -clock_pins] {
    set total [expr {$total + [rise_arrival [get_full_name $pin]]}]
    incr count
  }
  return [expr {$total / $count}]
}

set mean [mean_arrival]
utl::info FLW 941 [format "paint_clk registers: %d, mean arrival %.3f ns" \
  [llength [all_registers -clock paint_clk -clock_pins]] $mean]

# ---------------------------------------------------------------------------
# Late gated branches
# ---------------------------------------------------------------------------
# The tree builder balances each clock gate's branch against the register
# tree with delay buffers, and some branches came out up to 1.6 ns after the
# mean (the arbiter's, whose registers then missed hold by 0.86 ns). Where a
# gate's registers arrive more than 0.15 ns after the mean on average, delay
# buffers that feed that gate alone are taken out, nearest the gate first,
# until the excess is gone.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc gate_of {clock_pin} {
  set net [sta::sta_to_db_net [get_nets -of_objects $clock_pin]]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [clock_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match "sg13g2_slgcp_*" $master]} {
      return $driver
    }
    if {![string match "sg13g2_buf_*" $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set gate_sums [dict create]
foreach pin [all_registers -clock paint_clk -clock_pins] {
  set gate [gate_of $pin]
  if {$gate eq ""} continue
  dict lappend gate_sums $gate [rise_arrival [get_full_name $pin]]
}

set trimmed 0
dict for {gate arrivals} $gate_sums {
  set excess [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
  if {$excess <= 0.15} continue
  set removed 0.0
  set net [[$gate findITerm CLK] getNet]
  while {$removed < $excess - 0.05} {
    set buffer [clock_driver $net]
    if {$buffer eq "" || ![string match "*delaybuf*" [$buffer getName]]} break
    if {[llength [$net getITerms]] != 2} break
    set input [[$buffer findITerm A] getNet]
    set delay [expr {[rise_arrival "[$buffer getName]/X"] - [rise_arrival "[$buffer getName]/A"]}]
    set load [$gate findITerm CLK]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        set load $iterm
      }
    }
    $load disconnect
    $load connect $input
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $input
    set removed [expr {$removed + $delay}]
    incr trimmed
  }
  utl::info FLW 946 [format "%s: registers %.3f ns after the mean, %.3f ns of delay buffers taken out" \
    [$gate getName] $excess $removed]
}
if {$trimmed} {
  estimate_parasitics -placement
  set mean [mean_arrival]
  utl::info FLW 947 [format "delay buffers taken out: %d, mean arrival now %.3f ns" $trimmed $mean]
}

# ---------------------------------------------------------------------------
# Early taps
# ---------------------------------------------------------------------------
# The two SRAMs facing one pair channel share a trunk that ends at the
# channel's west end, and each slice has its own, ending beside its pin.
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
    set side [expr {[$box xMin] - 30 * $dbu}]
  } else {
    set key $name
    lassign [[$inst findITerm $pin] getAvgXY] ok x y
    set x [expr {$x < [$box xMax] / 2 + [$box xMin] / 2 ? $x - 20 * $dbu : $x + 20 * $dbu}]
    set side $x
  }
  set pins {}
  if {[dict exists $groups $key pins]} {
    set pins [dict get $groups $key pins]
  }
  dict set groups $key place [list $x $y]
  dict set groups $key side $side
  dict set groups $key kind [expr {$pin eq "A_CLK" ? "sram" : "slice"}]
  dict set groups $key early $early
  dict set groups $key pins [linsert $pins end [$inst findITerm $pin]]
}

# ---------------------------------------------------------------------------
# Root delay
# ---------------------------------------------------------------------------
# A slice pin's target is the mean register arrival less the slice's own
# insertion delay. A buffered trunk from the clock port covers TOP_TRUNK_STEP
# in about TOP_TRUNK_STAGE, so the southern slices cannot be reached by then
# on a tree as short as the flow builds it. The register tree is made later
# by a chain of buffers between the port and its root, by as much as the
# farthest slice lacks, and the trunks start ahead of that chain.
set port [$block findBTerm paint_clk]
set port_box [$port getBBox]
set port_x [$port_box xMin]
set port_y [$port_box yMin]
set trunk_step [expr {round($::env(TOP_TRUNK_STEP) * $dbu)}]
set stage_delay $::env(TOP_TRUNK_STAGE)

set lack 0.0
dict for {key group} $groups {
  if {[dict get $group kind] ne "slice"} continue
  lassign [dict get $group place] x y
  set side [dict get $group side]
  set length [expr {abs($side - $port_x) + abs($y - $port_y) + abs($x - $side)}]
  set stages [expr {max(1, int(ceil(double($length) / $trunk_step)))}]
  set lack [expr {max($lack, $stages * $stage_delay - ($mean - [dict get $group early]))}]
}

set root_buffers {}
set port_net [$port getNet]
if {$lack > 0} {
  set target_mean [expr {$mean + $lack + 0.1}]
  set root_loads [lmap iterm [$port_net getITerms] {expr {$iterm}}]
  set chain_net $port_net
  for {set round 0} {$round < 4 && [mean_arrival] < $target_mean - 0.05} {incr round} {
    set measured [expr {[llength $root_buffers] ? ([mean_arrival] - $mean) / [llength $root_buffers] : 0.08}]
    set count [expr {max(1, int(ceil(($target_mean - [mean_arrival]) / $measured)))}]
    for {set k 0} {$k < $count} {incr k} {
      set index [llength $root_buffers]
      set buffer [odb::dbInst_create $block [$db findMaster $::env(TOP_TRUNK_CELL)] "root_delay_$index"]
      $buffer setLocation $port_x [expr {$port_y - (20 + 6 * $index) * $dbu}]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block "root_delay_net_$index"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $chain_net
      [$buffer findITerm X] connect $net
      foreach iterm $root_loads {
        $iterm disconnect
        $iterm connect $net
      }
      set chain_net $net
      lappend root_buffers $buffer
    }
    estimate_parasitics -placement
  }
  set mean [mean_arrival]
  utl::info FLW 944 [format "root delay: %d buffers, mean register arrival now %.3f ns (%.3f ns lacking)" \
    [llength $root_buffers] $mean $lack]
}

# ---------------------------------------------------------------------------
# Early trunks
# ---------------------------------------------------------------------------
# Only nets of the paint_clk tree ahead of every clock gate serve as taps:
# behind a gate the slice or SRAM would stop with the gated registers, and
# the tree holds fabric_clk nets too.
proc free_paint_clock {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "paint_clk"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match "sg13g2_buf_*" [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set taps {}
foreach inst [$block getInsts] {
  if {![string match "clkbuf*" [$inst getName]]} continue
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  if {![free_paint_clock [$output getNet]]} continue
  lassign [$inst getLocation] x y
  lappend taps [list [$output getNet] [rise_arrival "[$inst getName]/X"] $x $y]
}

utl::info FLW 945 "tree nets that can serve as taps: [llength $taps]"

# the clock port's own net and the root delay's nets, at the port
lappend taps [list $port_net 0.0 $port_x $port_y]
foreach buffer $root_buffers {
  lassign [$buffer getLocation] x y
  lappend taps [list [[$buffer findITerm X] getNet] [rise_arrival "[$buffer getName]/X"] $x $y]
}

# Each tap is a chain of buffers from the chosen tree net to the pins, one
# every TOP_TRUNK_STEP along a path that runs across the band first and then
# along the side channel, since a single buffer at the pin left up to 2 mm of
# unbuffered wire and missed its target by up to 1.4 ns. The chains are built
# with an estimated stage delay, measured, and built once more from a better
# tree net where they miss by more than 0.1 ns.
set ::trunk_master [$db findMaster $::env(TOP_TRUNK_CELL)]
set ::trunk_index 0

proc chain_points {corners step} {
  set points {}
  set length 0
  foreach {x0 y0} [lrange $corners 0 end-2] {x1 y1} [lrange $corners 2 end] {
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set count [expr {max(1, int(ceil(double($length) / $step)))}]
  set spacing [expr {double($length) / $count}]
  set walked 0.0
  set next 0.0
  foreach {x0 y0} [lrange $corners 0 end-2] {x1 y1} [lrange $corners 2 end] {
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$next <= $walked + $leg + 1 && [llength $points] < $count} {
      set f [expr {$leg > 0 ? ($next - $walked) / $leg : 1.0}]
      lappend points [list [expr {round($x0 + $f * ($x1 - $x0))}] [expr {round($y0 + $f * ($y1 - $y0))}]]
      set next [expr {$next + $spacing}]
    }
    set walked [expr {$walked + $leg}]
  }
  return $points
}

# tap, across to the side channel, along it, then across to the pins
proc chain_corners {tap group} {
  lassign $tap source arrival tap_x tap_y
  lassign [dict get $group place] x y
  set side [dict get $group side]
  return [list $tap_x $tap_y $side $tap_y $side $y $x $y]
}

proc chain_length {tap group} {
  set length 0
  set corners [chain_corners $tap $group]
  foreach {x0 y0} [lrange $corners 0 end-2] {x1 y1} [lrange $corners 2 end] {
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

proc build_chain {tap group step} {
  set source [lindex $tap 0]
  set made {}
  set driver_net $source
  foreach point [chain_points [chain_corners $tap $group] $step] {
    set buffer [odb::dbInst_create [ord::get_db_block] $::trunk_master "early_clkbuf_$::trunk_index"]
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $driver_net
    set net [odb::dbNet_create [ord::get_db_block] "early_clk_$::trunk_index"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    lappend made $buffer $net
    set driver_net $net
    incr ::trunk_index
  }
  foreach pin [dict get $group pins] {
    $pin connect $driver_net
  }
  return $made
}

proc remove_chain {made group} {
  foreach pin [dict get $group pins] {
    $pin disconnect
  }
  foreach {buffer net} $made {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# offset: the delay that a chain adds beyond its stages, as measured
proc pick_tap {taps group stage_delay step offset} {
  set best ""
  set best_cost 1e9
  foreach tap $taps {
    set arrival [lindex $tap 1]
    set length [chain_length $tap $group]
    set stages [expr {max(1, int(ceil(double($length) / $step)))}]
    set cost [expr {abs($arrival + $stages * $stage_delay + $offset - [dict get $group target])}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $tap
    }
  }
  return $best
}

dict for {key group} $groups {
  dict set groups $key target [expr {$mean - [dict get $group early]}]
}
set chains [dict create]
dict for {key group} $groups {
  set tap [pick_tap $taps $group $stage_delay $trunk_step 0.0]
  dict set chains $key [list $tap [build_chain $tap $group $trunk_step]]
}

# measured once legalized, since the legalization moves the chain ends out
# of the column (channels_clear.tcl runs in this scope and sets its own step),
# and against the mean as the trunks' loads on the tree leave it
global_connect
source [file join $::top_flow_dir channels_clear.tcl]
estimate_parasitics -placement
set mean [mean_arrival]
dict for {key group} $groups {
  dict set groups $key target [expr {$mean - [dict get $group early]}]
}

set rebuilt 0
dict for {key group} $groups {
  lassign [dict get $chains $key] tap made
  set pin [lindex [dict get $group pins] 0]
  set pin_name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  set arrival [rise_arrival $pin_name]
  set error [expr {$arrival - [dict get $group target]}]
  if {abs($error) <= 0.1} continue
  set offset [expr {$arrival - [lindex $tap 1] - [llength $made] / 2 * $stage_delay}]
  remove_chain $made $group
  set tap [pick_tap $taps $group $stage_delay $trunk_step $offset]
  dict set chains $key [list $tap [build_chain $tap $group $trunk_step]]
  utl::info FLW 943 [format "%s: %.3f ns off its target, built again allowing %.3f ns beyond its stages" \
    $key $error $offset]
  incr rebuilt
}
if {$rebuilt} {
  global_connect
  source [file join $::top_flow_dir channels_clear.tcl]
  estimate_parasitics -placement
  set mean [mean_arrival]
}
utl::info FLW 949 [format "mean register arrival with the trunks %.3f ns" $mean]

foreach entry $::top_early_pins {
  lassign $entry name pin early
  utl::info FLW 942 [format "%s/%s arrival %.3f ns, target %.3f ns" $name $pin \
    [rise_arrival "$name/$pin"] [expr {$mean - $early}]]
}

# ---------------------------------------------------------------------------
# Port registers
# ---------------------------------------------------------------------------
# The port budgets count from the mean register arrival, and sign-off holds
# every register on a port path to within 0.5 ns of it. The span port
# registers sit beside the clock port, where the tree reached them 0.55 ns
# early at the slow corner. Early port registers are moved behind a chain of
# buffers of their own, beside them, one chain for each leaf net.
set test_ports [concat [get_ports {scan_in* scan_out* scan_en scan_mode paint_rst_n}] \
                  [get_ports {paint_clk fabric_clk}]]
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
set leaf_groups [dict create]
set port_count 0
foreach clock_pin [all_registers -clock paint_clk -clock_pins] {
  set register [get_full_name [get_cells -of_objects $clock_pin]]
  if {![dict exists $port_registers $register]} continue
  incr port_count
  set arrival [rise_arrival [get_full_name $clock_pin]]
  if {$arrival >= $mean - $::env(TOP_PORT_EARLY)} continue
  dict lappend leaf_groups [get_full_name [get_nets -of_objects $clock_pin]] [list $clock_pin $arrival]
}
utl::info FLW 950 [format "paint_clk port registers: %d, leaf nets with early ones: %d" \
  $port_count [dict size $leaf_groups]]

set port_delay 0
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
      -buffer_name port_delay_$port_delay -net_name port_delay_net_$port_delay
    [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
    incr port_delay
  }
  utl::info FLW 951 [format "%s: %d port registers %.3f ns early, %d buffers" $leaf [llength $pins] $early $stages]
}
if {$port_delay} {
  source [file join $::top_flow_dir channels_clear.tcl]
  estimate_parasitics -placement
  set mean [mean_arrival]
  set worst 0.0
  foreach clock_pin [all_registers -clock paint_clk -clock_pins] {
    if {![dict exists $port_registers [get_full_name [get_cells -of_objects $clock_pin]]]} continue
    set worst [expr {max($worst, abs([rise_arrival [get_full_name $clock_pin]] - $mean))}]
  }
  utl::info FLW 952 [format "port delay buffers: %d, mean arrival %.3f ns, port registers within %.3f ns" \
    $port_delay $mean $worst]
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

estimate_parasitics -placement
utl::info FLW 948 [format "mean register arrival after repair %.3f ns, early pins %s" [mean_arrival] \
  [join [lmap entry $::top_early_pins {format %.3f [rise_arrival "[lindex $entry 0]/[lindex $entry 1]"]}] " "]]
