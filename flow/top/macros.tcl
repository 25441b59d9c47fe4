# ---------------------------------------------------------------------------
# macros.tcl
# Slices and SRAM column placed by query
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um {value} {
  return [expr {$value / double([$::block getDbUnitsPerMicron])}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  if {![llength $found]} {
    utl::error FLW 901 "no instance of $master_name"
  }
  return [lsort -dictionary $found]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

proc place_fixed {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$::block findInst $name] setPlacementStatus FIRM
}

set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]

# ---------------------------------------------------------------------------
# Slices
# ---------------------------------------------------------------------------
# Lanes 0 and 1 sit west at R0, lanes 2 and 3 east at MY, so that every
# slice's pin edge faces the column. Even lanes are the northern ones.
set slices [instances_of paint_slice]
if {[llength $slices] != 4} {
  utl::error FLW 902 "expected 4 slices, found [llength $slices]"
}
lassign [master_size paint_slice] slice_w slice_h
set slice_south $core_ly
set slice_north [expr {$core_ly + $slice_h + $::env(TOP_SLICE_GAP)}]
set slice_east  [expr {$core_ux - $slice_w}]

place_fixed [lindex $slices 0] $core_lx     $slice_north R0
place_fixed [lindex $slices 1] $core_lx     $slice_south R0
place_fixed [lindex $slices 2] $slice_east  $slice_north MY
place_fixed [lindex $slices 3] $slice_east  $slice_south MY

# ---------------------------------------------------------------------------
# SRAM column
# ---------------------------------------------------------------------------
# Every SRAM has its pins on one long edge (the south edge at R0). A pair has
# its lower macro at MX and its upper one at R0, so both pin edges face the
# pair channel between them, and pairs stand back to back.
set ramp_banks   [instances_of RM_IHPSG13_1P_64x64_c2_bm_bist]
set paint_stores [instances_of RM_IHPSG13_1P_256x64_c2_bm_bist]
lassign [master_size RM_IHPSG13_1P_64x64_c2_bm_bist]  ramp_w  ramp_h
lassign [master_size RM_IHPSG13_1P_256x64_c2_bm_bist] paint_w paint_h

set pair_channel $::env(TOP_PAIR_CHANNEL)
set pair_gap     $::env(TOP_PAIR_GAP)
set ramp_pairs   [expr {[llength $ramp_banks] / 2}]
set column_h     [expr {$ramp_pairs * (2 * $ramp_h + $pair_channel + $pair_gap) \
                        + 2 * $paint_h + $pair_channel}]
set column_x     [expr {$core_lx + $slice_w + $::env(TOP_SIDE_CHANNEL)}]
set column_y     [expr {$core_ly + round(($core_uy - $core_ly - $column_h) / 2.0 / 3.78) * 3.78}]

set y $column_y
for {set pair 0} {$pair < $ramp_pairs} {incr pair} {
  place_fixed [lindex $ramp_banks [expr {2 * $pair}]]     $column_x $y MX
  place_fixed [lindex $ramp_banks [expr {2 * $pair + 1}]] $column_x [expr {$y + $ramp_h + $pair_channel}] R0
  set y [expr {$y + 2 * $ramp_h + $pair_channel + $pair_gap}]
}
place_fixed [lindex $paint_stores 0] $column_x $y MX
place_fixed [lindex $paint_stores 1] $column_x [expr {$y + $paint_h + $pair_channel}] R0

puts [format "Column: x %.2f to %.2f, y %.2f to %.2f; south band %.2f um, north band %.2f um" \
  $column_x [expr {$column_x + $ramp_w}] $column_y [expr {$column_y + $column_h}] \
  [expr {$column_y - $core_ly}] [expr {$core_uy - $column_y - $column_h}]]
