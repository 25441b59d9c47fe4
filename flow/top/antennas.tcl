# ---------------------------------------------------------------------------
# antennas.tcl
# Antenna diodes at the slice boundary
# ---------------------------------------------------------------------------

# The slice's abstract carries no antenna values, so a top net into a slice
# input, or from a slice output into a top gate, can break the kit's ratio in
# the GDS while the router's own check passes. Each slice input gets a diode
# just outside its pin, and each top gate that a slice output drives gets one
# beside it. The legalizer then finds them sites.
set ::block [ord::get_db_block]
set ::diode [[ord::get_db] findMaster sg13g2_antennanp]
set ::count 0
set block $::block
set dbu   [$block getDbUnitsPerMicron]

proc add_diode {net x y} {
  set inst [odb::dbInst_create $::block $::diode "slice_antenna_$::count"]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ::count
}

foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "paint_slice"} continue
  set box [$slice getBBox]
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lassign [$iterm getAvgXY] ok x y
      set x [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? [$box xMax] + 12 * $dbu : [$box xMin] - 14 * $dbu}]
      add_diode $net $x $y
      continue
    }
    foreach load [$net getITerms] {
      if {[$load getInst] eq $slice || [$load isOutputSignal]} continue
      if {[[[$load getInst] getMaster] isBlock]} continue
      lassign [[$load getInst] getLocation] x y
      add_diode $net [expr {$x - 2 * $dbu}] $y
    }
  }
}
global_connect
utl::info FLW 970 "antenna diodes at the slice boundary: $::count"
detailed_placement
check_placement -verbose
