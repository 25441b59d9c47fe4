# ---------------------------------------------------------------------------
# rows.tcl
# Rows and placement blockages around the macros
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Keep-out around the SRAMs
# ---------------------------------------------------------------------------
# A keep-out of TOP_MACRO_HALO on every side leaves no row in the 5 um gap
# between two SRAM pairs.
cut_rows -halo_width_x $::env(TOP_MACRO_HALO) -halo_width_y $::env(TOP_MACRO_HALO)

# ---------------------------------------------------------------------------
# Corridors beside the column
# ---------------------------------------------------------------------------
# Strips of TOP_COLUMN_CORRIDOR along the column's west and east edges, from
# the halo below its lowest SRAM to the halo above its highest, hold no cell
# (config.mk), so that the pair channels' wires and the nets that pass the
# column have room there. They stay in the database for every later
# legalization.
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
if {$column_x0 eq ""} {
  utl::error FLW 917 "no SRAM placed: the column's corridors need the macros"
}
set corridor [expr {round($::env(TOP_COLUMN_CORRIDOR) * $dbu)}]
set macro_halo [expr {round($::env(TOP_MACRO_HALO) * $dbu)}]
if {$corridor < $macro_halo} {
  utl::error FLW 918 "TOP_COLUMN_CORRIDOR is narrower than TOP_MACRO_HALO"
}
set corridor_y0 [expr {$column_y0 - $macro_halo}]
set corridor_y1 [expr {$column_y1 + $macro_halo}]
odb::dbBlockage_create $block [expr {$column_x0 - $corridor}] $corridor_y0 $column_x0 $corridor_y1
odb::dbBlockage_create $block $column_x1 $corridor_y0 [expr {$column_x1 + $corridor}] $corridor_y1
utl::info FLW 919 [format "column corridors: %.2f um wide, y %.2f to %.2f um" \
  [expr {$corridor / double($dbu)}] [expr {$corridor_y0 / double($dbu)}] [expr {$corridor_y1 / double($dbu)}]]

# ---------------------------------------------------------------------------
# Slice lanes
# ---------------------------------------------------------------------------
# The slice lanes, the channel between two slices included, hold no top cells,
# so channels there are routing only. The blockages come after macro placement,
# which would otherwise count the slices' area twice.
set halo [expr {round($::env(TOP_SLICE_HALO) * $dbu)}]
set west_edge [$core xMin]
set east_edge [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "paint_slice"} continue
  set box [$inst getBBox]
  if {[$box xMin] == [$core xMin]} {
    set west_edge [expr {max($west_edge, [$box xMax] + $halo)}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin] - $halo)}]
  }
}
odb::dbBlockage_create $block [$core xMin] [$core yMin] $west_edge [$core yMax]
odb::dbBlockage_create $block $east_edge [$core yMin] [$core xMax] [$core yMax]
