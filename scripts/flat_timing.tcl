# ---------------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of paint_gen with its four slices
# ---------------------------------------------------------------------------

# usage: FLAT_LIBERTY="..." FLAT_SDC=... FLAT_TOP_NETLIST=... FLAT_TOP_SPEF=...
#        FLAT_SLICE_NETLIST=... FLAT_SLICE_SPEF=... FLAT_ROOT=... FLAT_RESULTS=...
#        sta -no_init -exit flat_timing.tcl
# An empty FLAT_TOP_SPEF times the top without parasitics (development only).

set slices  {u_slice0 u_slice1 u_slice2 u_slice3}
set results [open $::env(FLAT_RESULTS) w]

proc emit {args} {
  puts $::results [join $args \t]
  flush $::results
}
proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }
proc owner {name} {
  if {[regexp {^(u_slice[0-3])/} $name -> slice]} { return $slice }
  return top
}

if {[catch {

# ---------------------------------------------------------------------------
# Libraries and netlists
# ---------------------------------------------------------------------------
foreach library $::env(FLAT_LIBERTY) { read_liberty $library }
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design paint_gen

foreach slice $slices {
  set cell [get_cells -quiet $slice]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "paint_slice"
      || ![get_property $cell is_hierarchical]} {
    error "$slice is not linked to the slice netlist"
  }
}
set leaves 0
foreach instance [sta::network_leaf_instances] {
  incr leaves
  if {[$instance liberty_cell] eq "NULL"} {
    error "[get_full_name $instance] ([[$instance cell] name]) has no Liberty view"
  }
}
emit cells $leaves

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
if {$::env(FLAT_TOP_SPEF) ne ""} { read_spef $::env(FLAT_TOP_SPEF) }
foreach slice $slices { read_spef -path $slice $::env(FLAT_SLICE_SPEF) }

# A driver whose net has no load (the tree's dummy loads) needs no parasitics.
proc loaded {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet $name]
  } else {
    error "report_parasitic_annotation names an unknown pin $name"
  }
  if {[llength $net] != 1 || $net eq "NULL"} { return 0 }
  expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0}
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $text]
    || ![regexp {Found \d+ partially unannotated drivers} $text]} {
  error "cannot read report_parasitic_annotation"
}
set report [open parasitics.rpt w]
puts $report $text
close $report
foreach owner [concat $slices top] {
  set missing($owner) 0
  set partial($owner) 0
}
set section ""
foreach line [split $text \n] {
  if {[regexp {^Found \d+ unannotated} $line]} { set section whole; continue }
  if {[regexp {^Found \d+ partially} $line]} { set section partial; continue }
  if {[string trim $line] eq ""} continue
  set name [string trim $line]
  if {$section eq "whole" && [loaded $name]} { incr missing([owner $name]) }
  if {$section eq "partial" && [string match "  *" $line]} { incr partial([owner $name]) }
}
foreach owner [concat $slices top] { emit parasitics $owner $missing($owner) $partial($owner) }

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
set ::clock_tree_built 1

# The top's port budgets count from the mean arrival at its own registers,
# which sign-off measures with the slices as blocks. Read flat, the slices'
# registers would join the mean and move the reference register (span_data
# to u_span_ctrl read 0.1 ns worse on hold than at sign-off). The helper that
# the constraints source picks the registers, so each time it is sourced its
# pick is made to leave the slices' registers out.
proc top_registers_only {command code result operation} {
  if {[file tail [lindex $command end]] ne "sdc.tcl" || $code != 0} return
  if {[info commands ::clock_arrival::all_latencies] ne ""} {
    rename ::clock_arrival::all_latencies ""
  }
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [::clock_arrival::all_latencies $skip] {
      dict for {pin corners} $pins {
        if {[owner [sta::get_full_name $pin]] eq "top"} { dict set found $clock $pin $corners }
      }
    }
    return $found
  }
  emit mean top
}
trace add execution source leave top_registers_only

set here [pwd]
cd $::env(FLAT_ROOT)
source $::env(FLAT_SDC)
cd $here
foreach key [lsort [array names ::clock_arrival::chosen]] { emit reference {*}[split $key ,] }
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

sta::redirect_string_begin
check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks
set text [sta::redirect_string_end]
set report [open check_setup.rpt w]
puts $report $text
close $report
foreach line [split $text \n] { if {[string match "Warning:*" $line]} { emit setup [string trim $line] } }

# ---------------------------------------------------------------------------
# Worst path of every endpoint
# ---------------------------------------------------------------------------
# Each endpoint counts under the owners of its own worst path. Paths across
# the slice boundary are searched on their own below, since an endpoint's
# worst path can hide a boundary path with less margin than the rest.
# The next search frees the path ends of the last one, so each search keeps
# its worst paths as text.
proc keep {check instance class end} {
  upvar candidates candidates
  set key $check,$instance,$class
  if {![info exists candidates($key)] || [$end slack] < [$candidates($key) slack]} {
    set candidates($key) $end
  }
}

proc settle {} {
  upvar candidates candidates
  foreach key [array names candidates] {
    set end $candidates($key)
    set slack [$end slack]
    if {[info exists ::worst($key)] && [lindex $::worst($key) 0] <= $slack} continue
    sta::redirect_string_begin
    sta::report_path_ends [list $end]
    set ::worst($key) [list $slack [get_full_name [get_property $end startpoint]] \
                         [get_full_name [$end pin]] [sta::redirect_string_end]]
  }
}

foreach {check side} {setup max hold min} {
  array unset candidates
  set ends [find_timing_paths -path_delay $side -group_path_count 100000000]
  emit endpoints $check [llength $ends]
  foreach end $ends {
    set start [owner [get_full_name [get_property $end startpoint]]]
    set stop  [owner [get_full_name [$end pin]]]
    if {$start eq $stop} {
      keep $check $stop within $end
    } else {
      if {$start ne "top"} { keep $check $start out $end }
      if {$stop ne "top"} { keep $check $stop in $end }
    }
  }
  settle
}

# ---------------------------------------------------------------------------
# Paths across each slice boundary
# ---------------------------------------------------------------------------
foreach slice $slices {
  set pins(in)  {}
  set pins(out) {}
  foreach pin [get_pins $slice/*] {
    set direction [get_property $pin direction]
    if {[get_full_name $pin] eq "$slice/paint_clk"} continue
    if {$direction eq "input"} { lappend pins(in) $pin }
    if {$direction eq "output"} { lappend pins(out) $pin }
  }
  foreach class {in out} {
    if {![llength $pins($class)]} { error "$slice has no $class pins" }
    foreach {check side} {setup max hold min} {
      array unset candidates
      foreach end [find_timing_paths -path_delay $side -through $pins($class) -group_path_count 1] {
        keep $check $slice $class $end
      }
      settle
    }
  }
}

# ---------------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------------
# The SCE pin of every scan flop and clock gate, grouped by owner, by the
# clock at the cell's clock pin and by kind. A pin with no setup or no hold
# slack is untimed, as every one is where scan_en is held by case analysis.
array unset scan
foreach instance [sta::network_leaf_instances] {
  set enable [$instance find_pin SCE]
  set clock_pin [$instance find_pin CLK]
  if {$enable eq "NULL" || $clock_pin eq "NULL"} continue
  set clocks [get_property $clock_pin clocks]
  set clock none
  if {[llength $clocks]} { set clock [join [lsort [lmap item $clocks { get_full_name $item }]] +] }
  set kind [expr {[string match sg13g2_slgcp_* [[$instance cell] name]] ? "gate" : "flop"}]
  set key [owner [get_full_name $instance]],$clock,$kind
  if {![info exists scan($key)]} { set scan($key) [list 0 0 0 INF INF {} {}] }
  lassign $scan($key) enables no_setup no_hold worst_setup worst_hold setup_pin hold_pin
  incr enables
  set setup [get_property $enable slack_max]
  set hold  [get_property $enable slack_min]
  if {$setup eq "INF"} {
    incr no_setup
  } elseif {$worst_setup eq "INF" || $setup < $worst_setup} {
    set worst_setup $setup
    set setup_pin $enable
  }
  if {$hold eq "INF"} {
    incr no_hold
  } elseif {$worst_hold eq "INF" || $hold < $worst_hold} {
    set worst_hold $hold
    set hold_pin $enable
  }
  set scan($key) [list $enables $no_setup $no_hold $worst_setup $worst_hold $setup_pin $hold_pin]
}

set report [open scan_enable.rpt w]
foreach key [lsort [array names scan]] {
  lassign $scan($key) enables no_setup no_hold worst_setup worst_hold setup_pin hold_pin
  emit scan {*}[split $key ,] $enables $no_setup $no_hold \
    [expr {$worst_setup eq "INF" ? "none" : [format %.4f $worst_setup]}] \
    [expr {$worst_hold eq "INF" ? "none" : [format %.4f $worst_hold]}]
  foreach {side pin} [list max $setup_pin min $hold_pin] {
    if {$pin eq ""} continue
    sta::redirect_string_begin
    report_checks -to $pin -path_delay $side -format full_clock_expanded
    puts $report "# $key $side"
    puts $report [sta::redirect_string_end]
  }
}
close $report

# ---------------------------------------------------------------------------
# Slack at each slice pin, and clock arrivals
# ---------------------------------------------------------------------------
# For the rebudget of the slice constraint set (scripts/rebudget.py): the
# worst setup and hold slack of the paths through each slice pin, read at the
# leaf pins beyond it (the slice's loads of an input, the top's loads of an
# output), since a hierarchical pin has no slack of its own. Then the mean
# late and early paint_clk arrival at the flip-flops of each instance and of
# the top (the SRAMs, clocked early on purpose, are left out).
proc leaf_slack {pins property} {
  set worst INF
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} { set worst $slack }
  }
  return $worst
}

set pinfile [open pins.tsv w]
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    set name [get_full_name $pin]
    set port [string range $name [string length $slice/] end]
    if {$port eq "paint_clk"} continue
    set direction [get_property $pin direction]
    set loads {}
    if {$direction eq "input"} {
      set inner [get_nets -quiet $slice/$port]
      if {[llength $inner] != 1 || [get_full_name $inner] ne $name} {
        error "no net inside $slice for its pin $port"
      }
      foreach load [get_pins -quiet -of_objects $inner] {
        if {[get_property $load is_hierarchical] || [get_property $load direction] ne "input"} continue
        if {[string match $slice/* [get_full_name $load]]} { lappend loads $load }
      }
    } elseif {$direction eq "output"} {
      foreach net [get_nets -quiet -of_objects $pin] {
        foreach load [get_pins -quiet -of_objects $net] {
          if {[get_property $load is_hierarchical] || [get_property $load direction] ne "input"} continue
          if {![string match $slice/* [get_full_name $load]]} { lappend loads $load }
        }
      }
    } else {
      error "$name is neither an input nor an output"
    }
    puts $pinfile [join [list pin $slice $port $direction [llength $loads] \
      [leaf_slack $loads slack_max] [leaf_slack $loads slack_min]] \t]
  }
}
foreach owner [concat $slices top] {
  set sum($owner,max) 0.0
  set sum($owner,min) 0.0
  set count($owner) 0
}
foreach pin [all_registers -clock_pins -clock [get_clocks paint_clk]] {
  if {![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set owner [owner [get_full_name $pin]]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "INF" || $early eq "INF" || $late eq "" || $early eq ""} continue
  set sum($owner,max) [expr {$sum($owner,max) + $late}]
  set sum($owner,min) [expr {$sum($owner,min) + $early}]
  incr count($owner)
}
foreach owner [concat $slices top] {
  if {!$count($owner)} { error "no clocked register of $owner" }
  puts $pinfile [join [list latency $owner $count($owner) \
    [format %.4f [expr {$sum($owner,max) / $count($owner)}]] \
    [format %.4f [expr {$sum($owner,min) / $count($owner)}]]] \t]
}
puts $pinfile end
close $pinfile

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
foreach check {setup hold} {
  set report [open $check.rpt w]
  foreach instance [concat $slices top] {
    foreach class {within in out} {
      if {$instance eq "top" && $class ne "within"} continue
      if {![info exists worst($check,$instance,$class)]} {
        emit path $check $instance $class none
        continue
      }
      lassign $worst($check,$instance,$class) slack start stop text
      emit path $check $instance $class [ns $slack] $start $stop
      puts $report "# $instance $class"
      puts $report $text
    }
  }
  close $report
}

} error]} {
  puts "Error: $error"
  close $results
  exit 1
}
emit end
close $results
