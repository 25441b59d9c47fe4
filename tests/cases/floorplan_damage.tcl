# ---------------------------------------------------------------------------
# floorplan_damage.tcl
# Damaged copy of the placed slice for the floorplan check
# ---------------------------------------------------------------------------
# Writes CHECK_ODB from the placed slice with three faults that the check
# must find: pix_valid moved to the north edge on Metal2, the first clock
# gate's SCE tied low by a new sg13g2_tielo, and a wire of pix_data[0] on
# Metal5.
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set die [$block getDieArea]

# pin off its edge
set x [expr {[$die xCenter] / 480 * 0.48}]
set y [expr {[$die yMax] / 1000.0}]
place_pin -pin_name pix_valid -layer Metal2 -location [list $x $y] \
  -pin_size {0.20 0.80} -force_to_die_boundary

# clock gate with a tied test enable
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set gate $inst
    break
  }
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] damage_tie]
$tie setLocation {*}[$gate getLocation]
$tie setPlacementStatus PLACED
set net [odb::dbNet_create $block damage_tie_low]
[$tie findITerm L_LO] connect $net
[$gate findITerm SCE] disconnect
[$gate findITerm SCE] connect $net

# signal wire above Metal4
set net [[$block findBTerm {pix_data[0]}] getNet]
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $metal5 ROUTED
$encoder addPoint 100000 100800
$encoder addPoint 120000 100800
$encoder end

write_db $::env(CHECK_ODB)
