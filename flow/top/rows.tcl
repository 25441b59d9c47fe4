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
