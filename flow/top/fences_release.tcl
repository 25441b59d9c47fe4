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
    lassign [lindex $boxes_list $index] x0 y0 x1 y1
    set buffer [odb::dbInst_create $block $buffer_master "channel_buffer_$buffers"]
    set x [expr {$west ? $x0 - 6 * $dbu - [$buffer_master getWidth] : $x1 + 6 * $dbu}]
    $buffer setLocation $x [expr {($y0 + $y1) / 2}]
    $buffer setPlacementStatus PLACED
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
global_connect
utl::info FLW 957 "nets split at the pair channels: $nets_split, channel buffers: $buffers"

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
# Cells of theirs that global placement left below the band are moved to its
# lower edge at their own x, and legalization places them there. No region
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
        $inst setLocation [expr {max($band_x0, min($x, $band_x1 - $width))}] $band_y
        incr moved
      }
      break
    }
  }
}
utl::info FLW 959 "north band logic: $members cells, $moved moved up from below the band"
