# ---------------------------------------------------------------------------
# check_floorplan_top.tcl
# Floorplan targets of the placed paint_gen top
# ---------------------------------------------------------------------------

# usage: TOP_CHECK_DB=X.odb TOP_CHECK_CONFIG=config.mk openroad -exit -no_init check_floorplan_top.tcl

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
set ramp_master   RM_IHPSG13_1P_64x64_c2_bm_bist
set paint_master  RM_IHPSG13_1P_256x64_c2_bm_bist
set slice_master  paint_slice
set pair_channel  60.0
set pair_gap      5.0
set side_channel  250.0
set band_min      150.0
set slice_gap_max 25.0
set keep_out      2.0
set north_ports   {span_* ahb_* paint_clk fabric_clk paint_rst_n fabric_rst_n scan_*}
set south_ports   {color_*}
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

set passed 0
set failed 0

proc verdict {ok item detail} {
  if {$ok} {
    incr ::passed
    puts "PASS  $item  $detail"
  } else {
    incr ::failed
    puts "FAIL  $item  $detail"
  }
}

proc um {value} {
  return [expr {$value / double([$::block getDbUnitsPerMicron])}]
}

proc instances_of {master_name} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $names] {$::block findInst $name}]
}

set database    [expr {[info exists ::env(TOP_CHECK_DB)] ? $::env(TOP_CHECK_DB) : ""}]
set flow_config [expr {[info exists ::env(TOP_CHECK_CONFIG)] ? $::env(TOP_CHECK_CONFIG) : ""}]
if {![file isfile $database] || ![file isfile $flow_config]} {
  puts "FAIL  inputs  missing database '$database' or flow settings '$flow_config'"
  puts "0 passed, 1 failed"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# ---------------------------------------------------------------------------
# Macros present and placed
# ---------------------------------------------------------------------------
set banks  [instances_of $ramp_master]
set stores [instances_of $paint_master]
set slices [instances_of $slice_master]
verdict [expr {[llength $banks] in {8 16}}] macros/ramp_banks "[llength $banks] (8 or 16)"
verdict [expr {[llength $stores] == 2}]  macros/paint_stores "[llength $stores] of 2"
verdict [expr {[llength $slices] == 4}]  macros/slices       "[llength $slices] of 4"
foreach inst [concat $banks $stores $slices] {
  if {![$inst isFixed]} {
    verdict 0 macros/fixed "[$inst getName] is [$inst getPlacementStatus]"
  }
}

# ---------------------------------------------------------------------------
# SRAM pairs: lower MX, upper R0, pin edges facing the pair channel
# ---------------------------------------------------------------------------
set column [concat $banks $stores]
set pairs {}
for {set index 0} {$index + 1 < [llength $banks]} {incr index 2} {
  lappend pairs [lrange $banks $index [expr {$index + 1}]]
}
lappend pairs $stores
set previous_top ""
foreach pair $pairs {
  lassign $pair lower upper
  set name "[$lower getName]/[$upper getName]"
  set lower_box [$lower getBBox]
  set upper_box [$upper getBBox]
  verdict [expr {[$lower getOrient] eq "MX" && [$upper getOrient] eq "R0"}] \
    orientation/$name "[$lower getOrient] under [$upper getOrient]"
  set channel [um [expr {[$upper_box yMin] - [$lower_box yMax]}]]
  verdict [expr {$channel >= $pair_channel - 0.01}] pair_channel/$name [format "%.2f um" $channel]
  verdict [expr {[$lower_box xMin] == [$upper_box xMin]}] pair_aligned/$name ""
  if {$previous_top ne ""} {
    set gap [um [expr {[$lower_box yMin] - $previous_top}]]
    verdict [expr {abs($gap - $pair_gap) < 0.01}] pair_gap/$name [format "%.2f um" $gap]
  }
  set previous_top [$upper_box yMax]
}
set column_lx [[[lindex $column 0] getBBox] xMin]
set column_ux [[[lindex $column 0] getBBox] xMax]
set column_ly [[[lindex $banks 0] getBBox] yMin]
set column_uy [[[lindex $stores 1] getBBox] yMax]
foreach bank $banks {
  if {[[$bank getBBox] yMax] > [[[lindex $stores 0] getBBox] yMin]} {
    verdict 0 column/paint_stores_north "[$bank getName] lies above a paint store"
  }
}

# ---------------------------------------------------------------------------
# Slices: west R0, east MY, pin edges toward the column
# ---------------------------------------------------------------------------
set west_edge [$core xMin]
set east_edge [$core xMax]
set west {}
set east {}
foreach slice $slices {
  set box [$slice getBBox]
  if {[$box xMax] <= $column_lx} {
    lappend west $slice
    set west_edge [expr {max($west_edge, [$box xMax])}]
    verdict [expr {[$slice getOrient] eq "R0"}] orientation/[$slice getName] "west [$slice getOrient]"
  } else {
    lappend east $slice
    set east_edge [expr {min($east_edge, [$box xMin])}]
    verdict [expr {[$slice getOrient] eq "MY"}] orientation/[$slice getName] "east [$slice getOrient]"
  }
}
verdict [expr {[llength $west] == 2 && [llength $east] == 2}] slices/sides "[llength $west] west, [llength $east] east"
foreach side {west east} {
  set boxes [lmap slice [set $side] {$slice getBBox}]
  if {[llength $boxes] != 2} continue
  lassign [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $boxes] south north
  set gap [um [expr {[$north yMin] - [$south yMax]}]]
  verdict [expr {$gap <= $slice_gap_max + 0.01}] slice_channel/$side [format "%.2f um" $gap]
}
set west_channel [um [expr {$column_lx - $west_edge}]]
set east_channel [um [expr {$east_edge - $column_ux}]]
verdict [expr {$west_channel >= $side_channel}] side_channel/west [format "%.2f um" $west_channel]
verdict [expr {$east_channel >= $side_channel}] side_channel/east [format "%.2f um" $east_channel]
set south_band [um [expr {$column_ly - [$core yMin]}]]
set north_band [um [expr {[$core yMax] - $column_uy}]]
verdict [expr {$south_band >= $band_min}] band/south [format "%.2f um" $south_band]
verdict [expr {$north_band >= $band_min}] band/north [format "%.2f um" $north_band]

# ---------------------------------------------------------------------------
# Keep-outs: no cell in a slice lane or within the SRAMs' keep-out
# ---------------------------------------------------------------------------
set margin [expr {round($keep_out * [$block getDbUnitsPerMicron]) - 1}]
set lane_cells 0
set halo_cells 0
set cells 0
set band_area(north) 0.0
set band_area(south) 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr cells
  set box [$inst getBBox]
  if {[$box xMin] < $west_edge || [$box xMax] > $east_edge} {
    incr lane_cells
  }
  foreach sram $column {
    set sram_box [$sram getBBox]
    if {[$box xMax] > [$sram_box xMin] - $margin && [$box xMin] < [$sram_box xMax] + $margin
        && [$box yMax] > [$sram_box yMin] - $margin && [$box yMin] < [$sram_box yMax] + $margin} {
      incr halo_cells
      break
    }
  }
  if {[$box yMax] <= $column_ly} {
    set band_area(south) [expr {$band_area(south) + [um [$master getWidth]] * [um [$master getHeight]]}]
  } elseif {[$box yMin] >= $column_uy} {
    set band_area(north) [expr {$band_area(north) + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
verdict [expr {$cells > 0}] cells/placed "$cells cells"
verdict [expr {$lane_cells == 0}] keep_out/slice_lanes "$lane_cells cells"
verdict [expr {$halo_cells == 0}] keep_out/sram "$halo_cells cells within $keep_out um"
set band_width [um [expr {$east_edge - $west_edge}]]
foreach band {north south} {
  set height [set ${band}_band]
  set utilization [expr {100.0 * $band_area($band) / ($band_width * $height)}]
  puts [format "INFO  band/%s  %.0f um2 of cells, %.1f%% of %.0f x %.0f um" \
    $band $band_area($band) $utilization $band_width $height]
}

# ---------------------------------------------------------------------------
# Pin sides and layers
# ---------------------------------------------------------------------------
proc pin_side {bterm} {
  set box [$bterm getBBox]
  set die [$::block getDieArea]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set wanted ""
  foreach pattern $north_ports {
    if {[string match $pattern $name]} { set wanted north }
  }
  foreach pattern $south_ports {
    if {[string match $pattern $name]} { set wanted south }
  }
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    verdict 0 pins/$name "not placed"
    continue
  }
  set side [pin_side $bterm]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  set box [$bterm getBBox]
  set between [expr {[$box xMin] >= $west_edge && [$box xMax] <= $east_edge}]
  if {$side ne $wanted || !$between || $layer ni $signal_layers} {
    verdict 0 pins/$name "$side on $layer, wanted $wanted between the slice lanes"
  } else {
    incr passed
  }
}

# ---------------------------------------------------------------------------
# Routing layers of the flow and the power grid
# ---------------------------------------------------------------------------
set settings [open $flow_config]
set text [read $settings]
close $settings
foreach {variable wanted} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5} {
  set found [regexp -line "^export\\s+$variable\\s*\\??=\\s*(\\S+)" $text -> value]
  verdict [expr {$found && $value eq $wanted}] routing/$variable [expr {$found ? $value : "unset"}]
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          lappend layers [[$wire getTechLayer] getName]
        }
      }
    }
  }
  set layers [lsort -unique $layers]
  verdict [expr {"TopMetal1" in $layers && "TopMetal2" in $layers && "Metal5" in $layers}] \
    grid/$net_name "layers $layers"
  set pin_layers {}
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pin_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set pin_layers [lsort -unique $pin_layers]
  verdict [expr {$pin_layers eq {TopMetal1 TopMetal2}}] grid/${net_name}_pins "$pin_layers"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
