# ---------------------------------------------------------------------------
# power.tcl
# Standard-cell power of one level per activity window
# ---------------------------------------------------------------------------

proc fail {message} {
  puts "POWER ERROR $message"
  exit 1
}

# Netlist names keep generate scopes as "name[3].field"; the VCD nests them.
proc rtl_name {name} {
  return [string map {. /} $name]
}

# A one-bit vector ([0:0]) is a plain net in the netlist.
proc find_activity {activity name} {
  foreach key [list $name "$name\[0\]"] {
    if {[dict exists $activity $key]} {
      return [dict get $activity $key]
    }
  }
  return {}
}

# ---------------------------------------------------------------------------
# Design and parasitics
# ---------------------------------------------------------------------------
set level $::env(POWER_LEVEL)
read_db $::env(POWER_DB)
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_sdc $::env(POWER_SDC)

switch $::env(POWER_PARASITICS) {
  spef {
    read_spef $::env(POWER_SPEF)
  }
  extract {
    define_process_corner -ext_model_index 0 typical
    extract_parasitics -ext_model_file $::env(POWER_RCX_RULES)
    write_spef $::env(POWER_SPEF)
    read_spef $::env(POWER_SPEF)
  }
  placement {
    source $::env(POWER_SET_RC)
    estimate_parasitics -placement
  }
  default {
    fail "unknown parasitics source $::env(POWER_PARASITICS)"
  }
}
puts "POWER $level parasitics $::env(POWER_PARASITICS)"

# ---------------------------------------------------------------------------
# Netlist survey
# ---------------------------------------------------------------------------
# Hard macros (SRAMs, slices) are left out of the standard-cell figures.
set macros {}
set macro_names [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set cell [get_cells [$inst getName]]
    lappend macros $cell
    dict set macro_names [get_full_name $cell] 1
  }
}
puts "POWER $level macros [llength $macros]"

# Units for the breakdown: the clock tree, else the first level of the path
set cell_units {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[dict exists $macro_names $name]} {
    continue
  }
  set path [split $name /]
  set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "(top level)"}]
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[get_property $pin clocks] ne ""} {
      set unit "(clock tree)"
    }
  }
  lappend cell_units $cell $unit
}

# Register outputs by the register's RTL name (yosys appends the cell type)
set registers {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[dict exists $macro_names $name]} {
    continue
  }
  regsub {\$_[A-Z0-9]+_[A-Z0-9]*_$} $name {} name
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    lappend registers [rtl_name $name] $pin [get_property $pin lib_pin_name]
  }
}

set net_drivers {}
set net_count 0
foreach net [get_nets *] {
  incr net_count
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 1} {
    lappend net_drivers [rtl_name [get_full_name $net]] [lindex $drivers 0]
  }
}

set input_ports {}
foreach port [all_inputs] {
  if {![sta::is_clock_src [sta::get_port_pin $port]]} {
    lappend input_ports [get_full_name $port] $port
  }
}

# ---------------------------------------------------------------------------
# Annotation and power per window and copy
# ---------------------------------------------------------------------------
foreach window $::env(POWER_WINDOWS) {
  set table [file join $::env(POWER_TABLES) $window.tab]
  set file [open $table]
  set activity [dict create]
  while {[gets $file line] >= 0} {
    dict set activity [lindex $line 0] [lrange $line 1 2]
  }
  close $file
  if {[dict size $activity] == 0} {
    fail "empty activity table $table"
  }

  foreach copy $::env(POWER_COPIES) {
    set prefix [expr {$copy eq "." ? "" : "$copy/"}]
    set annotated [dict create]

    set register_count 0
    set register_hits 0
    set unmatched {}
    foreach {name pin port} $registers {
      incr register_count
      set found [find_activity $activity $prefix$name]
      if {$found eq {}} {
        lappend unmatched $name
        continue
      }
      lassign $found density duty
      # An inverted output (Q_N) toggles with Q at the opposite duty.
      if {[string match *_N $port]} {
        set duty [expr {1.0 - $duty}]
      }
      sta::set_power_pin_activity $pin $density $duty
      dict set annotated $pin 1
      incr register_hits
    }

    foreach {name pin} $net_drivers {
      if {[dict exists $annotated $pin]} {
        continue
      }
      set found [find_activity $activity $prefix$name]
      if {$found eq {}} {
        continue
      }
      lassign $found density duty
      sta::set_power_pin_activity $pin $density $duty
      dict set annotated $pin 1
    }

    set port_hits 0
    foreach {name port} $input_ports {
      set found [find_activity $activity $prefix$name]
      if {$found ne {}} {
        lassign $found density duty
        sta::set_power_input_port_activity $port $density $duty
        incr port_hits
      }
    }

    set net_hits 0
    foreach {name pin} $net_drivers {
      if {[dict exists $annotated $pin]} {
        incr net_hits
      }
    }

    set list [open [file join $::env(POWER_TABLES) unmatched_$level.txt] w]
    puts $list [join $unmatched \n]
    close $list

    # design_power lists total, sequential, combinational, clock, macro and pad,
    # each as internal, switching, leakage and total.
    set scene [sta::cmd_scene]
    set groups [sta::design_power $scene]
    set total [lindex $groups 3]
    set macro_power 0.0
    foreach cell $macros {
      set macro_power [expr {$macro_power + [lindex [sta::instance_power $cell $scene] 3]}]
    }
    puts [format "POWER %s %s %s registers %d annotated %d ports %d nets %d annotated %d propagated %d" \
            $level $copy $window $register_count $register_hits $port_hits $net_count $net_hits \
            [expr {$net_count - $net_hits}]]
    puts [format "POWER %s %s %s standard_mw %.6f macro_mw %.6f" $level $copy $window \
            [expr {($total - $macro_power) * 1e3}] [expr {$macro_power * 1e3}]]
    puts [format "POWER %s %s %s sequential_mw %.6f combinational_mw %.6f clock_mw %.6f switching_mw %.6f" \
            $level $copy $window [expr {[lindex $groups 7] * 1e3}] [expr {[lindex $groups 11] * 1e3}] \
            [expr {[lindex $groups 15] * 1e3}] [expr {[lindex $groups 1] * 1e3}]]

    set units [dict create]
    foreach {cell unit} $cell_units {
      set value [lindex [sta::instance_power $cell $scene] 3]
      if {[dict exists $units $unit]} {
        set value [expr {$value + [dict get $units $unit]}]
      }
      dict set units $unit $value
    }
    dict for {unit value} $units {
      puts [format "POWER %s %s %s unit %.6f %s" $level $copy $window [expr {$value * 1e3}] $unit]
    }
  }
}
puts "POWER $level done"
