# ---------------------------------------------------------------------------
# fences_release.tcl
# Pair channels opened again after global placement
# ---------------------------------------------------------------------------

# The bank logic keeps the places that global placement left around it, and
# the legalizer, repair and clock tree may use the channels from here on
# (hold buffers on the SRAM inputs belong there). fences.tcl left the channel
# boxes and the held cells in two properties of the block.
set block [ord::get_db_block]

set boxes [odb::dbStringProperty_find $block top_channel_boxes]
set cells [odb::dbStringProperty_find $block top_channel_cells]
if {$boxes eq "NULL" || $cells eq "NULL"} {
  utl::error FLW 955 "no pair channel properties: fences.tcl has not run"
}

set released 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in [split [$boxes getValue] "\n"]} {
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
