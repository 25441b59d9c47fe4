# ---------------------------------------------------------------------------
# fences_release.tcl
# Pair channels opened again after global placement
# ---------------------------------------------------------------------------

# The bank logic keeps the places that global placement left around it. The
# channels stay open to repair buffers on the pair's own nets, and
# channels_clear.tcl moves any other cell out after each repair. fences.tcl
# left the channel boxes and the held cells in properties of the block.
set block [ord::get_db_block]

set boxes [odb::dbStringProperty_find $block top_channel_boxes]
set cells [odb::dbStringProperty_find $block top_channel_cells]
if {$boxes eq "NULL" || $cells eq "NULL"} {
  utl::error FLW 955 "no pair channel properties: fences.tcl has not run"
}

# ---------------------------------------------------------------------------
# One buffer per channel on nets that reach several channels
# ---------------------------------------------------------------------------
# No wire can cross an SRAM vertically, and the global router does not find
# the detour through a side channel for a net whose pins all lie within the
# column's width (the request and control broadcast to every bank). Each such
# net gets a buffer at the end of every pair channel that it reaches, on the
# driver's side, which takes that channel's loads: the net then runs down the
# side channel, and each channel's part runs along the channel.
set boxes_list [split [$boxes getValue] "\n"]
set column_x0 [lindex [lindex $boxes_list 0] 0]
set column_x1 [lindex [lindex $boxes_list 0] 2]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
# The buffers stand 4 um beyond the column's corridor (rows.tcl), on every
# second row of their channel's height in columns 8 um apart. Set at one
# point each, 24 of them made a pile at the east mouth of pair 1's channel
# that covered its lower corner with cells to 89% after the tree
# (runs/route_15.rst).
set beside [expr {round(($::env(TOP_COLUMN_CORRIDOR) + 4) * $dbu)}]
set ::top_mouth_count [dict create]
proc place_at_mouth {buffer box beside west} {
  lassign $box x0 y0 x1 y1
  set key [list $box $west]
  set count [expr {[dict exists $::top_mouth_count $key] ? [dict get $::top_mouth_count $key] : 0}]
  dict set ::top_mouth_count $key [expr {$count + 1}]
  set master [$buffer getMaster]
  set pitch [expr {2 * [$master getHeight]}]
  set rows [expr {max(1, ($y1 - $y0 - [$master getHeight]) / $pitch + 1)}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {round(8 * $dbu) * ($count / $rows)}]
  set x [expr {$west ? $x0 - $beside - [$master getWidth] - $step : $x1 + $beside + $step}]
  $buffer setLocation $x [expr {$y0 + ($count % $rows) * $pitch}]
  $buffer setPlacementStatus PLACED
}
set buffers 0
set nets_split 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] < 3} continue
  set driver ""
  set loads [dict create]
  set clocked 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK A_CLK GATE}} {
      set clocked 1
    }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    set index 0
    foreach channel $boxes_list {
      lassign $channel x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        dict lappend loads $index $iterm
        break
      }
      incr index
    }
  }
  if {$clocked || $driver eq "" || [dict size $loads] < 2 || [llength [$net getBTerms]]} continue
  lassign [$driver getAvgXY] ok driver_x driver_y
  set west [expr {$driver_x < ($column_x0 + $column_x1) / 2}]
  dict for {index members} $loads {
    set buffer [odb::dbInst_create $block $buffer_master "channel_buffer_$buffers"]
    place_at_mouth $buffer [lindex $boxes_list $index] $beside $west
    set part [odb::dbNet_create $block "channel_net_$buffers"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $part
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $part
    }
    incr buffers
  }
  incr nets_split
}

# ---------------------------------------------------------------------------
# One buffer at the channel's end on nets that leave it above or below
# ---------------------------------------------------------------------------
# A net between one channel and logic straight above or below the column
# (the paint stores' read data to the lane start, for example) was routed
# over the SRAMs, where no vertical track exists. The channel's side of such
# a net is cut off at a buffer at the channel's end nearer that logic, so
# that the rest runs up or down a side channel. The channel's pins include
# the SRAM pins on its edges.
set column_y0 1e18
set column_y1 0
foreach inst [$block getInsts] {
  if {[string match "RM_IHPSG13_*" [[$inst getMaster] getName]]} {
    set column_y0 [expr {min($column_y0, [[$inst getBBox] yMin])}]
    set column_y1 [expr {max($column_y1, [[$inst getBBox] yMax])}]
  }
}
set edge [expr {round(($::env(TOP_MACRO_HALO) + 1) * $dbu)}]
set ends 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]]} continue
  if {[llength [$net getITerms]] < 2 || [llength [$net getITerms]] > 200} continue
  set driver ""
  set inside {}
  set across {}
  set channel ""
  set clocked 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK A_CLK GATE}} {
      set clocked 1
    }
    lassign [$iterm getAvgXY] ok x y
    set where ""
    set index 0
    foreach box $boxes_list {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 - $edge && $y <= $y1 + $edge} {
        set where $index
        break
      }
      incr index
    }
    if {$where ne ""} {
      if {$channel ne "" && $channel ne $where} {
        set channel "many"
      } elseif {$channel eq ""} {
        set channel $where
      }
    }
    set straight [expr {$where eq "" && $x > $column_x0 && $x < $column_x1
                        && ($y < $column_y0 || $y > $column_y1)}]
    if {[$iterm isOutputSignal]} {
      set driver [list $iterm $where $straight]
    } elseif {$where ne ""} {
      lappend inside $iterm
    } elseif {$straight} {
      lappend across $iterm
    }
  }
  if {$clocked || $driver eq "" || $channel eq "" || $channel eq "many"} continue
  lassign $driver driver_iterm driver_where driver_straight
  lassign [lindex $boxes_list $channel] x0 y0 x1 y1

  # the pins that the buffer takes over, and where the far side lies
  if {$driver_where ne "" && [llength $across]} {
    set moved_pins $across
  } elseif {$driver_straight && [llength $inside]} {
    set moved_pins $inside
  } else {
    continue
  }
  set far_x 0.0
  set far [expr {$driver_where ne "" ? $across : [list $driver_iterm]}]
  foreach iterm $far {
    set far_x [expr {$far_x + [lindex [$iterm getAvgXY] 1]}]
  }
  set west [expr {$far_x / [llength $far] < ($column_x0 + $column_x1) / 2}]

  set buffer [odb::dbInst_create $block $buffer_master "channel_end_buffer_$ends"]
  place_at_mouth $buffer [lindex $boxes_list $channel] $beside $west
  set part [odb::dbNet_create $block "channel_end_net_$ends"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $part
  foreach iterm $moved_pins {
    $iterm disconnect
    $iterm connect $part
  }
  incr ends
}

global_connect
utl::info FLW 957 "nets split at the pair channels: $nets_split, channel buffers: $buffers, channel end buffers: $ends"

set released 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $boxes_list} {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
foreach name [split [$cells getValue] "\n"] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
odb::dbProperty_destroy $boxes
odb::dbProperty_destroy $cells
utl::info FLW 956 "pair channels opened: $released"

# ---------------------------------------------------------------------------
# North band logic
# ---------------------------------------------------------------------------
# The span intake, the bus slave and target and the synchronizers
# (TOP_NORTH_MODULES) belong in the band above the column, beside their pins.
# Cells of theirs that global placement left below the band are reflected
# about its lower edge at their own x, which keeps their spread: moved onto
# the edge itself, 1,900 span control cells made one strip there that
# overflowed global route by 1,000 in a 100 um square. No region
# serves: global placement counts every macro of the die against a region's
# area (GPL-0302), and the legalizer did not finish in ten minutes with the
# band as an inclusive region.
set north [odb::dbStringProperty_find $block top_north_cells]
if {$north eq "NULL"} {
  utl::error FLW 958 "no north cells property: fences.tcl has not run"
}
foreach name [split [$north getValue] "\n"] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
odb::dbProperty_destroy $north

set core [$block getCoreArea]
set column_top 0
foreach inst [$block getInsts] {
  if {[string match "RM_IHPSG13_*" [[$inst getMaster] getName]]} {
    set column_top [expr {max($column_top, [[$inst getBBox] yMax])}]
  }
}
set band_x0 [$core xMin]
set band_x1 [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "paint_slice"} continue
  set box [$inst getBBox]
  if {[$box xMin] == [$core xMin]} {
    set band_x0 [expr {max($band_x0, [$box xMax] + round($::env(TOP_SLICE_HALO) * $dbu))}]
  } else {
    set band_x1 [expr {min($band_x1, [$box xMin] - round($::env(TOP_SLICE_HALO) * $dbu))}]
  }
}
set band_y [expr {$column_top + round(($::env(TOP_MACRO_HALO) + 4) * $dbu)}]
set members 0
set moved 0
foreach inst [$block getInsts] {
  foreach prefix $::env(TOP_NORTH_MODULES) {
    if {[string equal -length [string length "$prefix/"] "$prefix/" [$inst getName]]} {
      incr members
      lassign [$inst getLocation] x y
      if {$y < $band_y} {
        set width [[$inst getMaster] getWidth]
        set new_y [expr {min(2 * $band_y - $y, [$core yMax] - 4 * [[$inst getMaster] getHeight])}]
        $inst setLocation [expr {max($band_x0, min($x, $band_x1 - $width))}] $new_y
        incr moved
      }
      break
    }
  }
}
utl::info FLW 959 "north band logic: $members cells, $moved moved up from below the band"
