# ---------------------------------------------------------------------------
# feeds.tcl
# Top supply pins and strap crossings over the slices
# ---------------------------------------------------------------------------

proc fail {message} {
  puts "IR ERROR $message"
  exit 1
}

# Die point in the slice's own coordinates
proc master_point {orient box x y} {
  lassign $box x0 y0 x1 y1
  switch $orient {
    R0   { return [list [expr {$x - $x0}] [expr {$y - $y0}]] }
    MY   { return [list [expr {$x1 - $x}] [expr {$y - $y0}]] }
    MX   { return [list [expr {$x - $x0}] [expr {$y1 - $y}]] }
    R180 { return [list [expr {$x1 - $x}] [expr {$y1 - $y}]] }
  }
  fail "orientation $orient of a slice not handled"
}

proc place_rect {orient box rect} {
  lassign $box x0 y0 x1 y1
  lassign $rect a0 b0 a1 b1
  switch $orient {
    R0   { return [list [expr {$x0 + $a0}] [expr {$y0 + $b0}] [expr {$x0 + $a1}] [expr {$y0 + $b1}]] }
    MY   { return [list [expr {$x1 - $a1}] [expr {$y0 + $b0}] [expr {$x1 - $a0}] [expr {$y0 + $b1}]] }
    MX   { return [list [expr {$x0 + $a0}] [expr {$y1 - $b1}] [expr {$x0 + $a1}] [expr {$y1 - $b0}]] }
    R180 { return [list [expr {$x1 - $a1}] [expr {$y1 - $b1}] [expr {$x1 - $a0}] [expr {$y1 - $b0}]] }
  }
  fail "orientation $orient of a slice not handled"
}

proc inside {x y rect} {
  lassign $rect x0 y0 x1 y1
  return [expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}]
}

proc um {value} {
  return [format %.4f [expr {double($value) / $::dbu}]]
}

# ---------------------------------------------------------------------------
# Top database
# ---------------------------------------------------------------------------
read_db $::env(IR_TOP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set supply $::env(IR_SUPPLY)
set pin_layer $::env(IR_TOP_PIN_LAYER)
set strap_layer $::env(IR_TOP_STRAP_LAYER)
set slice_pin_layer $::env(IR_SLICE_PIN_LAYER)
set slice_master $::env(IR_SLICE_MASTER)
foreach layer [list $pin_layer $strap_layer $slice_pin_layer] {
  if {[[ord::get_db_tech] findLayer $layer] eq "NULL"} {
    fail "no layer $layer"
  }
}

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    lappend slices $inst
  }
}
if {[llength $slices] == 0} {
  fail "no instance of $slice_master"
}

set crossings [open $::env(IR_OUT)/crossings.csv w]
puts $crossings "instance,orient,net,x_um,y_um,slice_x_um,slice_y_um,size_um"

foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  set voltage [expr {[$net getSigType] eq "POWER" ? $supply : 0}]

  # -------------------------------------------------------------------------
  # Straps, pins and vias
  # -------------------------------------------------------------------------
  set straps {}
  set pin_vias {}
  set slice_vias {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        if {$layers eq [list $strap_layer $pin_layer]} {
          lappend pin_vias [$wire getViaXY]
        } elseif {$layers eq [list $slice_pin_layer $strap_layer]} {
          lappend slice_vias [$wire getViaXY]
        }
      } elseif {[[$wire getTechLayer] getName] eq $strap_layer} {
        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  set pins {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $pin_layer} {
          lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  # -------------------------------------------------------------------------
  # Top sources
  # -------------------------------------------------------------------------
  # The pins are fed where the straps below join them, since the solver's
  # nodes on the top layer sit at those vias.
  set sources [open $::env(IR_OUT)/top_$name.vsrc w]
  set count 0
  foreach via $pin_vias {
    lassign $via x y
    foreach pin $pins {
      if {[inside $x $y $pin]} {
        lassign $pin x0 y0 x1 y1
        puts $sources "[um $x],[um $y],[um [expr {min($x1 - $x0, $y1 - $y0)}]],$voltage"
        incr count
        break
      }
    }
  }
  close $sources
  puts "IR top $name pins [llength $pins] straps [llength $straps] sources $count"

  # -------------------------------------------------------------------------
  # Crossings over each slice pin
  # -------------------------------------------------------------------------
  # A crossing counts only where a via joins the strap to the pin below.
  foreach inst $slices {
    set orient [$inst getOrient]
    set bbox [$inst getBBox]
    set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    set shapes 0
    set joined 0
    set open 0
    array unset seen
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne $net} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [$shape getTechLayer]
          if {$layer eq "NULL" || [$layer getName] ne $slice_pin_layer} {
            continue
          }
          incr shapes
          lassign [place_rect $orient $box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]] \
            px0 py0 px1 py1
          foreach strap $straps {
            lassign $strap sx0 sy0 sx1 sy1
            set overlap [list [expr {max($px0, $sx0)}] [expr {max($py0, $sy0)}] \
                              [expr {min($px1, $sx1)}] [expr {min($py1, $sy1)}]]
            lassign $overlap x0 y0 x1 y1
            if {$x0 >= $x1 || $y0 >= $y1 || [info exists seen($overlap)]} {
              continue
            }
            set seen($overlap) 1
            set via_found 0
            foreach via $slice_vias {
              if {[inside {*}$via $overlap]} {
                set via_found 1
                break
              }
            }
            if {!$via_found} {
              incr open
              continue
            }
            set x [expr {($x0 + $x1) / 2}]
            set y [expr {($y0 + $y1) / 2}]
            lassign [master_point $orient $box $x $y] mx my
            puts $crossings [join [list [$inst getName] $orient $name [um $x] [um $y] [um $mx] [um $my] \
                                        [um [expr {min($x1 - $x0, $y1 - $y0)}]]] ,]
            incr joined
          }
        }
      }
    }
    puts "IR crossings [$inst getName] $orient $name shapes $shapes joined $joined open $open"
  }
}
close $crossings
puts "IR feeds done"
