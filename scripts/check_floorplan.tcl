# ---------------------------------------------------------------------------
# check_floorplan.tcl
# Slice floorplan and scan targets on a placed database
# ---------------------------------------------------------------------------
# Run through the flow's 'run' target, so that the flow's settings are in the
# environment. CHECK_ODB names another database, such as a damaged copy.
set odb_file $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(CHECK_ODB)]} {
  set odb_file $::env(CHECK_ODB)
}
read_db $odb_file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set passed 0
set failed 0

proc verdict {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS  $name: $detail"
  } else {
    incr ::failed
    puts "FAIL  $name: $detail"
  }
}

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

# Whether value (in database units) is a whole multiple of step (in um).
proc on_grid {value step} {
  set units [expr {round($step * $::dbu)}]
  return [expr {$value % $units == 0}]
}

# The routing level of a layer name, Metal1 = 1.
proc level {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

# ---------------------------------------------------------------------------
# Flow settings
# ---------------------------------------------------------------------------
set top_layer Metal4
verdict "signal layers" \
  [expr {$::env(MIN_ROUTING_LAYER) eq "Metal2" && $::env(MAX_ROUTING_LAYER) eq $top_layer}] \
  "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), $top_layer at most"

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
set width [$die dx]
set height [$die dy]
verdict "die grid" [expr {[on_grid $width 0.48] && [on_grid $height 3.78]}] \
  "[um $width] x [um $height] um, width on 0.48 um, height on 3.78 um"

set aspect [expr {double($height) / $width}]
verdict "aspect" [expr {$aspect >= 1.3 && $aspect <= 1.5}] \
  "[format %.3f $aspect], planned 1.4"

# ---------------------------------------------------------------------------
# Utilization and keep-outs
# ---------------------------------------------------------------------------
set cell_area 0.0
set outside {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros [$inst getName]
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match sg13g2_fill* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
set utilization [expr {100.0 * $cell_area / (double([$core dx]) * [$core dy])}]
verdict "utilization" [expr {$utilization <= 70.0}] \
  "[format %.1f $utilization]% of the core, 70% at most after placement"
verdict "keep-out" [expr {[llength $outside] == 0}] \
  "[llength $outside] cells outside the core [lrange $outside 0 4]"
verdict "macros" [expr {[llength $macros] == 0}] \
  "[llength $macros] macros in the slice"

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Signal pins on the east edge on Metal3 and on its tracks, so that the MY
# copies keep them; supply pins on Metal5.
set signal 0
set misplaced {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$type in {POWER GROUND}} {
        lappend supply_layers $layer
        continue
      }
      set center [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$layer ne "Metal3" || [$box xMax] != [$die xMax] || ![on_grid $center 0.42]} {
        lappend misplaced "[$bterm getName] ($layer, [um [$box xMax]], [um $center])"
      }
    }
  }
  if {$type ni {POWER GROUND}} {
    incr signal
  }
}
verdict "signal pins" [expr {$signal > 0 && [llength $misplaced] == 0}] \
  "$signal pins, [llength $misplaced] off the east edge, Metal3 or its tracks [lrange $misplaced 0 3]"
set supply_layers [lsort -unique $supply_layers]
verdict "supply pins" [expr {$supply_layers eq "Metal5"}] "on $supply_layers"

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
set high {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" &&
        [$layer getRoutingLevel] > [level $top_layer]} {
      lappend high [$net getName]
      break
    }
  }
}
verdict "routing layers" [expr {[llength $high] == 0}] \
  "[llength $high] signal nets above $top_layer [lrange $high 0 4]"

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------
# Returns the port that drives a net through buffers, or what stops the trace.
proc net_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "open"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^sg13g2_(buf|dlygate)} $master]} {
      return "$master [$driver getName]"
    }
    set net [[$driver findITerm A] getNet]
  }
  return "buffer chain too deep"
}

set gates 0
set tied {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  incr gates
  set source [net_source [[$inst findITerm SCE] getNet]]
  if {$source ne "port scan_en"} {
    lappend tied "[$inst getName] ($source)"
  }
}
verdict "clock gates" [expr {$gates > 0 && [llength $tied] == 0}] \
  "$gates sg13g2_slgcp_1, [llength $tied] with SCE not on scan_en [lrange $tied 0 3]"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
set flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sg13g2_s?df} [$master getName]]} {
    continue
  }
  incr flops
  if {[$inst findITerm SCD] eq "NULL"} {
    lappend plain [$inst getName]
  }
}
verdict "scan flops" [expr {$flops > 0 && [llength $plain] == 0}] \
  "$flops flops, [llength $plain] without scan [lrange $plain 0 3]"

# Follows a net through buffers to its loads: the scan input of the next
# flop, or the scan_out port that ends the chain.
proc chain_next {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set chains {}
set broken {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set length 0
  set step [chain_next [$bterm getNet]]
  while {[llength $step] == 1 && [lindex $step 0 0] eq "flop"} {
    incr length
    set flop [lindex $step 0 1]
    set step [chain_next [[$flop findITerm Q] getNet]]
    if {$length > $flops} {
      break
    }
  }
  if {$length == 0} {
    continue
  }
  if {[llength $step] == 1 && [lindex $step 0 0] eq "port"} {
    lappend chains "[$bterm getName]:$length"
  } else {
    lappend broken "[$bterm getName] after $length flops"
  }
}
if {[llength $chains] + [llength $broken] == 0} {
  puts "NOTE  scan chains: none stitched yet"
} else {
  set total 0
  foreach chain $chains {
    incr total [lindex [split $chain :] 1]
  }
  verdict "scan chains" [expr {[llength $chains] == 4 && [llength $broken] == 0 && $total == $flops}] \
    "[llength $chains] of 4 ($chains), $total of $flops flops, broken: $broken"
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
puts "floorplan check: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
