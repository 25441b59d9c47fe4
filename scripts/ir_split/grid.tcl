# ---------------------------------------------------------------------------
# grid.tcl
# Static drop of one level from given feed points
# ---------------------------------------------------------------------------

proc fail {message} {
  puts "IR ERROR $message"
  exit 1
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Feed points of a block must lie on its own supply pins, which fails when
# the top was built with an older abstract of the block.
proc check_feeds {block net_name sources layer_name} {
  set pins {}
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer_name} {
          lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set file [open $sources]
  set count 0
  while {[gets $file line] >= 0} {
    lassign [split $line ,] x_um y_um
    set x [expr {round($x_um * $dbu)}]
    set y [expr {round($y_um * $dbu)}]
    set found 0
    foreach pin $pins {
      lassign $pin x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set found 1
        break
      }
    }
    if {!$found} {
      fail "feed point ($x_um, $y_um) um of $net_name is on none of its $layer_name pins"
    }
    incr count
  }
  close $file
  return $count
}

read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Resistances
# ---------------------------------------------------------------------------
# The flow's set_layer_rc values are stored in the database, so the kit's
# sheet and via resistances are read back from its technology LEF.
set lef [open $::env(IR_TECH_LEF)]
set layer ""
set ohms [dict create]
while {[gets $lef line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    LAYER {
      set layer [lindex $words 1]
    }
    END {
      set layer ""
    }
    RESISTANCE {
      if {$layer ne "" && ![dict exists $ohms $layer]} {
        set value [lindex $words end-1]
        if {[lindex $words 1] eq "RPERSQ" || [string is double -strict $value]} {
          dict set ohms $layer $value
        }
      }
    }
  }
}
close $lef
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} {
    continue
  }
  if {![dict exists $ohms [$layer getName]]} {
    fail "no resistance for [$layer getName] in $::env(IR_TECH_LEF)"
  }
  $layer setResistance [dict get $ohms [$layer getName]]
}
puts "IR resistances [dict size $ohms] layers from the kit"

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------
set supply $::env(IR_SUPPLY)
foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER  { set_pdnsim_net_voltage -net [$net getName] -voltage $supply }
    GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
  }
}

# ---------------------------------------------------------------------------
# Instance power
# ---------------------------------------------------------------------------
set watts [dict create]
foreach file $::env(IR_POWER) {
  set table [open $file]
  while {[gets $table line] >= 0} {
    lassign [split $line \t] name value
    dict set watts [plain $name] $value
  }
  close $table
}
set matched 0
set total 0.0
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[dict exists $watts $name]} {
    set value [dict get $watts $name]
    incr matched
    set total [expr {$total + $value}]
  } else {
    set value 0.0
  }
  psm::set_inst_power $inst [sta::cmd_scene] $value
}
if {$matched != [dict size $watts]} {
  fail "[expr {[dict size $watts] - $matched}] instances of the power table are not in the database"
}
puts "IR instances $matched with power, total_w $total"

# ---------------------------------------------------------------------------
# Slice loads and probes
# ---------------------------------------------------------------------------
# Each crossing gets a probe cell with one supply pin on the slice's pin
# layer there. The slice's power is split evenly over its crossings and drawn
# by the probes, and their terminal voltages are the top's voltages at the
# slice's feed points. The slices' own supply pins are taken off their nets
# in this session, so that the solver neither loads them at their pin
# centres nor ties their straps together through one terminal. Their straps
# count in the slice's own run.
if {$::env(IR_PROBES) ne ""} {
  # The probe cells come as a LEF library, so that the timing network that
  # the solver asks for instance power knows them.
  set lef_file $::env(IR_OUT)/probes.lef
  set lef [open $lef_file w]
  puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
  foreach {use net_name} {POWER VDD GROUND VSS} {
    puts $lef "MACRO ir_probe_$net_name\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE 2 BY 2 ;"
    puts $lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER $::env(IR_SLICE_PIN_LAYER) ;"
    puts $lef "        RECT 0 0 2 2 ;\n    END\n  END $net_name\nEND ir_probe_$net_name"
  }
  puts $lef "END LIBRARY"
  close $lef
  read_lef -library $lef_file
  foreach net_name {VDD VSS} {
    set probe_master($net_name) [[ord::get_db] findMaster ir_probe_$net_name]
    if {$probe_master($net_name) eq "NULL"} {
      fail "probe cell ir_probe_$net_name not read"
    }
  }

  set crossings [open $::env(IR_PROBES)]
  gets $crossings header
  set rows {}
  while {[gets $crossings line] >= 0} {
    lappend rows [split $line ,]
    lassign [lindex $rows end] instance orient net_name
    dict incr feeds "$instance $net_name"
  }
  close $crossings
  foreach key [dict keys $feeds] {
    lassign $key instance net_name
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
      fail "no instance $instance"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $net_name} {
        $iterm disconnect
      }
    }
  }

  set slice_watts $::env(IR_SLICE_WATTS)
  set count 0
  foreach row $rows {
    lassign $row instance orient net_name x y
    set net [$block findNet $net_name]
    set probe [odb::dbInst_create $block $probe_master($net_name) ir_probe_${instance}_${net_name}_$count]
    $probe setOrigin [expr {round($x * $dbu) - $dbu}] [expr {round($y * $dbu) - $dbu}]
    $probe setPlacementStatus FIRM
    [$probe findITerm $net_name] connect $net
    psm::set_inst_power $probe [sta::cmd_scene] [expr {$slice_watts / [dict get $feeds "$instance $net_name"]}]
    incr count
  }
  puts "IR probes $count at [dict size $feeds] slice supplies, [format %.6g $slice_watts] W each slice"
}

# ---------------------------------------------------------------------------
# Solves
# ---------------------------------------------------------------------------
foreach {name net_name sources} $::env(IR_RUNS) {
  if {$::env(IR_FEED_PIN_LAYER) ne ""} {
    set count [check_feeds $block $net_name $sources $::env(IR_FEED_PIN_LAYER)]
    puts "IR run $name feeds $count on $::env(IR_FEED_PIN_LAYER) pins"
  }
  puts "IR run $name net $net_name sources $sources"
  analyze_power_grid -net $net_name -vsrc $sources -voltage_file $::env(IR_OUT)/$name.voltage.csv
  puts "IR run $name done"
}
puts "IR grid done"
