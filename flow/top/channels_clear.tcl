# ---------------------------------------------------------------------------
# channels_clear.tcl
# Legalization that keeps foreign cells out of the column
# ---------------------------------------------------------------------------

# A wire can leave a pair channel only along it (the SRAMs block Metal2 to
# Metal4 above and below), so a cell in the column that serves other logic
# puts its wires over the SRAMs: color and status buffers of repair, clock
# buffers of the tree, cells that global placement left over an SRAM and the
# legalizer dropped into the nearest channel, and cells that the placement
# improver swapped into a channel's free rows. This step therefore follows
# the flow's own legalization and improvement (POST_DETAIL_PLACE_TCL) and
# each legalization in cts_post.tcl. Every cell in the column outside the
# channels' own hierarchies (fences.tcl stored each channel's box with its
# prefixes) is moved just beyond the nearer side of the column, at its own
# height. Buffers that repair puts on a pair's own nets carry the pair's
# prefix and stay, and so does any other cell whose nets reach only pins in
# its channel, such as a hold delay cell between two bank registers.
# Moved out, such cells stood at the channel's mouth with wires back into
# it: 37 hold cells between pair 1's write data repeaters and its bank data
# registers took the corner of its west mouth from 59% to 90% of cell area
# after the tree (runs/route_15.rst).
#
# A first legalization puts every cell on a legal site, and cells that sat
# over an SRAM then show up in a channel. After the move the channels are
# closed (a blockage over each, their own cells LOCKED) for a second one,
# which would otherwise fill their free rows from the crowded side channels,
# and opened again at the end.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set logic [odb::dbStringProperty_find $block top_channel_logic]
if {$logic eq "NULL"} {
  utl::error FLW 965 "no pair channel property: fences.tcl has not run"
}
set channels [split [$logic getValue] "\n"]
set step [expr {round(($::env(TOP_COLUMN_CORRIDOR) + 2) * $dbu)}]
set edge [expr {round(($::env(TOP_MACRO_HALO) + 1) * $dbu)}]
detailed_placement

set column_x0 ""
foreach inst [$block getInsts] {
  if {![string match "RM_IHPSG13_*" [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  if {$column_x0 eq ""} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] column_x0 column_y0 column_x1 column_y1
  }
  set column_x0 [expr {min($column_x0, [$box xMin])}]
  set column_y0 [expr {min($column_y0, [$box yMin])}]
  set column_x1 [expr {max($column_x1, [$box xMax])}]
  set column_y1 [expr {max($column_y1, [$box yMax])}]
}

# A clock buffer whose loads all lie in one channel stays there: moved out,
# it left up to 800 um of unbuffered leaf wire along the channel, and the
# bank registers' clock arrived up to 2.5 ns after the mean.
proc clock_leaf_in {inst x0 y0 x1 y1} {
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    return 0
  }
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm eq $output} continue
    lassign [$iterm getAvgXY] ok x y
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
      return 0
    }
  }
  return 1
}

# whether every other pin on the cell's signal nets lies in the channel,
# the pins on the SRAMs' facing edges included
proc channel_local {inst x0 y0 x1 y1 edge} {
  set pins 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      lassign [$other getAvgXY] ok x y
      if {!$ok || $x < $x0 || $x > $x1 || $y < $y0 - $edge || $y > $y1 + $edge} {
        return 0
      }
      incr pins
    }
  }
  return [expr {$pins > 0}]
}

# centre of the other pins on the cell's nets
proc pull_of {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      lassign [$other getAvgXY] ok x y
      if {!$ok} continue
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {!$count} {
    return {"" ""}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set moved 0
set locked 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < $column_x0 || $x > $column_x1 || $y < $column_y0 || $y > $column_y1} continue
  set own 0
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
    foreach prefix [lrange $channel 4 end] {
      if {[string equal -length [string length $prefix] $prefix [$inst getName]]} {
        set own 1
      }
    }
    if {!$own && [clock_leaf_in $inst $x0 $y0 $x1 $y1]} {
      set own 1
    }
    if {!$own && [channel_local $inst $x0 $y0 $x1 $y1 $edge]} {
      set own 1
    }
  }
  if {$own} {
    $inst setPlacementStatus LOCKED
    incr locked
  } else {
    # A cell whose pins pull it outside the column goes there; the others go
    # just beyond the nearer side, spread over eight steps of 6 um, since one
    # strip at the column's edge overflowed where the pair channels' wires
    # leave. Clock buffers moved to the side at their own height had left
    # long wires to registers below the column.
    lassign [pull_of $inst] pull_x pull_y
    if {$pull_x ne "" && ($pull_x < $column_x0 || $pull_x > $column_x1
                          || $pull_y < $column_y0 || $pull_y > $column_y1)} {
      $inst setLocation [expr {round($pull_x)}] [expr {round($pull_y)}]
    } else {
      set spread [expr {($moved % 8) * 6 * $dbu}]
      if {$x - $column_x0 < $column_x1 - $x} {
        set new_x [expr {$column_x0 - $step - $spread - [$box getDX]}]
      } else {
        set new_x [expr {$column_x1 + $step + $spread}]
      }
      $inst setLocation $new_x [$box yMin]
    }
    incr moved
  }
}
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}
utl::info FLW 966 "cells moved out of the column: $moved, channel cells locked: $locked"

detailed_placement

set opened 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach channel $channels {
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq [lrange $channel 0 3]} {
      odb::dbBlockage_destroy $blockage
      incr opened
      break
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
utl::info FLW 968 "pair channels opened again: $opened"
