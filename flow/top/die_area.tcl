# ---------------------------------------------------------------------------
# die_area.tcl
# Die and core outline from macro sizes and channels
# ---------------------------------------------------------------------------

# usage: tclsh die_area.tcl SLICE_LEF RAMP_LEF PAINT_LEF
# Channel widths come from the environment that config.mk exports.

proc lef_size {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
    error "no SIZE in $path"
  }
  return [list $width $height]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

lassign $argv slice_lef ramp_lef paint_lef
lassign [lef_size $slice_lef] slice_w slice_h
lassign [lef_size $ramp_lef]  ramp_w  ramp_h
lassign [lef_size $paint_lef] paint_w paint_h

set margin       $env(TOP_MARGIN)
set slice_gap    $env(TOP_SLICE_GAP)
set side_channel $env(TOP_SIDE_CHANNEL)
set pair_channel $env(TOP_PAIR_CHANNEL)
set pair_gap     $env(TOP_PAIR_GAP)
set band_min     $env(TOP_BAND_MIN)
set ramp_pairs   $env(TOP_RAMP_PAIRS)

# column: ramp bank pairs, then the paint store pair
set column_w [expr {max($ramp_w, $paint_w)}]
set column_h [expr {$ramp_pairs * (2 * $ramp_h + $pair_channel + $pair_gap) + 2 * $paint_h + $pair_channel}]

# core: two slices and a side channel on each side of the column
set core_w [expr {2 * $slice_w + 2 * $side_channel + $column_w}]
set core_h [expr {max(2 * $slice_h + $slice_gap, $column_h + 2 * $band_min)}]
set core_w [snap_up $core_w 0.48]
set core_h [snap_up $core_h 3.78]

# the core's corner lies on the site grid, which the floorplan would snap it to
set margin_x [snap_up $margin 0.48]
set margin_y [snap_up $margin 3.78]
set die_w [expr {$core_w + 2 * $margin_x}]
set die_h [expr {$core_h + 2 * $margin_y}]
puts [format "0 0 %.2f %.2f %.2f %.2f %.2f %.2f" $die_w $die_h \
  $margin_x $margin_y [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]
