# ---------------------------------------------------------------------------
# eco_common.tcl
# Procedures shared by the repair stages of the routed top (eco.tcl and
# eco_post.tcl)
# ---------------------------------------------------------------------------

# Parasitics of the routed wires. Sign-off times the slow corner with 12%
# more capacitance than nominal and the fast corner with 12% less, so each
# corner reads a copy of the SPEF with its capacitance unit scaled that way.
# Nets that a repair changes are estimated from placement until the next
# extraction; every other net keeps these parasitics.
proc read_scaled_spef {stem} {
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set nominal [open $::env(RESULTS_DIR)/$stem.spef]
    set scaled  [open $::env(RESULTS_DIR)/${stem}_$corner.spef w]
    while {[gets $nominal line] >= 0} {
      if {[string match {\*C_UNIT *} $line]} {
        set line "*C_UNIT $scale PF"
      }
      puts $scaled $line
    }
    close $nominal
    close $scaled
    read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_$corner.spef
  }
}

# The extraction rewrites the wires of the database in memory: it joins each
# net's paths into long ones, with the extended points at block pins and
# ports in their middle. Written after it, such wires broke the minimum-area
# rules (0957107), and the detailed router misreads them (DRT-1010,
# "unsupported non-orthogonal wire", at 10 slice pins in eco_post_2). A
# session that writes or routes its wires afterwards extracts in a process
# of its own (read_extracted_apart); read_extracted is for the end of a
# session, or before every wire is taken out.
proc read_extracted {stem} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$stem.spef
  read_scaled_spef $stem
}

proc read_extracted_apart {db stem} {
  set script $::env(RESULTS_DIR)/${stem}_extract.tcl
  set out [open $script w]
  puts $out "read_db $db"
  puts $out "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $out "write_spef $::env(RESULTS_DIR)/$stem.spef"
  close $out
  exec [info nameofexecutable] -exit -no_init -threads $::env(NUM_CORES) $script \
    >& $::env(LOG_DIR)/${stem}_extract.log
  read_scaled_spef $stem
}

# A net's pins, with their cells' places and masters. A net whose signature
# changes in a repair loses its wires, and the router routes it again.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@$x,$y,[[$iterm getInst] getMaster]"
  }
  return [lsort $pins]
}

proc hold_cell {inst} {
  return [regexp {(^|/)hold[0-9]+$} [$inst getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# The flow's hold repair left four dlygate4sd3_1 in line on a ramp bank's
# read data, 2.5 ns at the slow corner, and the path missed setup by 0.144 ns
# at sign-off (eco_6e), and no repair sizes such a cell. A delay cell on a
# path within setup_limit of setup is sized down, one step a round, while the
# hold slack through it keeps hold_limit.
set smaller_delay [dict create sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 \
                               sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1]
proc trim_delay_cells {setup_limit hold_limit} {
  global smaller_delay
  set trimmed 0
  set kept [dict create]
  for {set round 0} {$round < 4} {incr round} {
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {![dict exists $smaller_delay $master] || [dict exists $kept $name]} continue
      set setup [get_property [get_pins $name/X] slack_max]
      if {$setup eq "INF" || $setup >= $setup_limit} continue
      replace_cell $name [dict get $smaller_delay $master]
      set hold [get_property [get_pins $name/X] slack_min]
      if {$hold ne "INF" && $hold < $hold_limit} {
        replace_cell $name $master
        dict set kept $name 1
      } else {
        utl::info FLW 996 [format "%s: %s sized down (setup %.3f, hold %.3f ns)" $name $master $setup $hold]
        incr changed
      }
    }
    incr trimmed $changed
    if {!$changed} break
  }
  return $trimmed
}

# repair_timing can leave hold endpoints behind (RSZ-0064): the arbiter's
# gated clock branch arrives about 1.2 ns after the lane queues that feed its
# scan inputs. Each endpoint whose hold slack is under margin gets a delay
# cell at its own pin, one a round, while its setup slack stays over
# setup_floor. Ports are left out. Returns the number of cells added.
proc endpoint_hold_cells {cell setup_floor margin prefix} {
  set added 0
  for {set round 0} {$round < 8} {incr round} {
    # The ends are listed by name before any setup slack is asked for: that
    # query can time the design again, which may free the path objects.
    set names {}
    foreach end [find_timing_paths -path_delay min -slack_max $margin \
                   -group_path_count 100000 -endpoint_path_count 1] {
      lappend names [get_full_name [$end pin]]
    }
    set pins {}
    foreach pin $names {
      if {[llength [get_ports -quiet $pin]] || [lsearch -exact $pins $pin] >= 0} continue
      set setup [get_property [get_pins $pin] slack_max]
      if {$setup eq "INF" || $setup > $setup_floor} {
        lappend pins $pin
      } else {
        utl::warn FLW 982 "hold at $pin left for setup slack $setup ns"
      }
    }
    if {![llength $pins]} break
    foreach pin $pins {
      insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
      incr added
    }
    utl::info FLW 981 "hold round $round: delay cells at [llength $pins] endpoints"
  }
  return $added
}

# Hold endpoints of one corner, timed in a process of its own with that
# corner's libraries alone, as sign-off times them: with both corners in one
# session the repair's timer read the span port registers' hold up to 0.45 ns
# worse than sign-off (u_span_ctrl/peek[26]: -0.468 ns against -0.014 ns at
# fast_1p32V_m40C), and the hold repair put 32 dlygate4sd3_1 on the span
# inputs (eco_post_5). The child reads the database file and the SPEF that
# read_scaled_spef wrote for the corner, and returns a list of pins and
# slacks (in seconds) of the endpoints under margin. The SPEF is read before
# the constraints, as sign-off reads them: the port budgets count from the
# register whose clock arrives nearest the mean (at_mean_arrival), chosen
# when the constraints are read, and read before the parasitics they chose
# another one and put peek[26] at -0.538 ns at slow_1p08V_125C (eco_post_6).
proc hold_ends_apart {db stem corner margin} {
  set script $::env(RESULTS_DIR)/${stem}_hold_$corner.tcl
  set list $::env(RESULTS_DIR)/${stem}_hold_$corner.txt
  set out [open $script w]
  puts $out "foreach lib \$::env([string toupper $corner]_LIB_FILES) { read_liberty \$lib }"
  puts $out "read_db $db"
  puts $out "read_spef $::env(RESULTS_DIR)/${stem}_$corner.spef"
  puts $out "set ::clock_tree_built 1"
  puts $out "read_sdc $::env(TOP_SDC)"
  puts $out "set_propagated_clock \[all_clocks\]"
  puts $out "set list \[open $list w\]"
  puts $out "foreach end \[find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1\] {"
  puts $out "  puts \$list \"\[get_full_name \[\$end pin\]\] \[\$end slack\]\""
  puts $out "}"
  puts $out "close \$list"
  close $out
  file delete -force $list
  exec [info nameofexecutable] -exit -no_init -threads $::env(NUM_CORES) $script \
    >& $::env(LOG_DIR)/${stem}_hold_$corner.log
  set ends {}
  set in [open $list]
  while {[gets $in line] >= 0} {
    lappend ends [lindex $line 0] [lindex $line 1]
  }
  close $in
  return $ends
}
