# ---------------------------------------------------------------------------
# diodes.tcl
# Antenna diodes at the pins of the slices and the SRAMs
# ---------------------------------------------------------------------------
# The router's antenna check sees a macro's pin through its abstract alone.
# The slice's abstract carries no antenna values, and an SRAM's wire behind
# its input pin takes up to 41% of the kit's ratio, so a top net into such a
# pin, or from a slice output into a top gate, can break the kit's ratio in
# the GDS while the router's own check passes. The kit's antenna deck sums a
# net's metal, layer by layer, over its gate area, and a diode counts only
# on the layers from the one that joins it to the gate upward; a diode right
# beside the pin or the gate is joined by the lowest metals. So:
#   - each slice signal input gets a diode just outside its pin (the slice
#     has one inside too, and one beside each gate behind the pin);
#   - each top cell input on the net of a slice or SRAM output gets one
#     beside the cell: the macro's driver is joined to the net by the
#     macro's own metal, and counts only from the layer that joins it;
#   - each SRAM signal input gets one just outside its pin, unless a tie
#     cell drives its net: the flow puts a tie cell beside each pin that it
#     drives, and the tie's own diffusion is then joined as low.
# Clock nets are left out: a tree buffer drives each of them from beside its
# pins.
#
# boundary_diodes adds only what is missing: a pin with no diode of its net
# within BOUNDARY_PIN_REACH um, a cell input with none within
# BOUNDARY_LOAD_REACH um. The global route's hook calls it first
# (antennas.tcl); each repair after it calls it again, since its buffers
# give such nets new cells and pins. The caller legalizes the new cells.
set ::boundary_diode_master sg13g2_antennanp
set ::boundary_pin_reach  20.0
set ::boundary_load_reach 10.0

proc boundary_diode_near {diodes x y reach} {
  foreach point $diodes {
    lassign $point dx dy
    if {abs($dx - $x) + abs($dy - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

# diode locations on a net, and its drivers
proc boundary_net_diodes {net} {
  set diodes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::boundary_diode_master} {
      lappend diodes [$inst getLocation]
    }
  }
  return $diodes
}

proc boundary_tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match "sg13g2_tie*" [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc boundary_add {block master net x y prefix} {
  while {[$block findInst "${prefix}_$::boundary_serial"] ne "NULL"} {
    incr ::boundary_serial
  }
  set inst [odb::dbInst_create $block $master "${prefix}_$::boundary_serial"]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

proc boundary_diodes {} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::boundary_diode_master]
  if {$master eq "NULL"} {
    utl::error FLW 934 "boundary diodes: no cell $::boundary_diode_master"
  }
  set ::boundary_serial 0
  set dbu        [$block getDbUnitsPerMicron]
  set height     [$master getHeight]
  set pin_reach  [expr {$::boundary_pin_reach * $dbu}]
  set load_reach [expr {$::boundary_load_reach * $dbu}]
  set slice_pins 0
  set slice_loads 0
  set sram_pins 0
  set sram_loads 0
  set sram_ties 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set slice [expr {[[$macro getMaster] getName] eq "paint_slice"}]
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      set input [expr {[[$iterm getMTerm] getIoType] eq "INPUT"}]
      set diodes [boundary_net_diodes $net]
      if {$input} {
        if {!$slice && [boundary_tie_driven $net]} {
          incr sram_ties
          continue
        }
        lassign [$iterm getAvgXY] ok x y
        if {[boundary_diode_near $diodes $x $y $pin_reach]} continue
        if {$slice} {
          # beside the east or west edge, as the slice pins stand
          set x [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? [$box xMax] + 12 * $dbu : [$box xMin] - 14 * $dbu}]
          boundary_add $block $master $net $x $y slice_antenna
          incr slice_pins
        } else {
          # in the row below or above the SRAM edge that holds the pin
          set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $height - 2 * $dbu : [$box yMax] + 2 * $dbu}]
          boundary_add $block $master $net $x $y sram_antenna
          incr sram_pins
        }
        continue
      }
      # a macro output: a diode beside each top cell input on its net
      set prefix [expr {$slice ? "slice_antenna" : "sram_antenna"}]
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {$inst eq $macro || [$load isOutputSignal]} continue
        if {[[$inst getMaster] isBlock]} continue
        if {[[$inst getMaster] getName] eq $::boundary_diode_master} continue
        lassign [$inst getLocation] x y
        if {[boundary_diode_near $diodes $x $y $load_reach]} continue
        boundary_add $block $master $net [expr {$x - 2 * $dbu}] $y $prefix
        lappend diodes [list [expr {$x - 2 * $dbu}] $y]
        if {$slice} {
          incr slice_loads
        } else {
          incr sram_loads
        }
      }
    }
  }
  utl::info FLW 935 "boundary diodes added: $slice_pins at slice inputs, $slice_loads beside top cells on slice outputs, $sram_pins at SRAM inputs ($sram_ties SRAM inputs driven by tie cells have none), $sram_loads beside top cells on SRAM outputs"
  return [expr {$slice_pins + $slice_loads + $sram_pins + $sram_loads}]
}
