# ---------------------------------------------------------------------------
# port_diodes.tcl
# Antenna diodes on the slice's input nets
# ---------------------------------------------------------------------------
# The slice's abstract carries no antenna values, so the top's router and
# its antenna check see neither the slice's own wires behind an input pin
# nor the gates that they reach. In the GDS, the top's wire into the pin and
# the slice's wire behind it add up on those gates: the kit's antenna deck
# sums a net's metal, layer by layer, over its gate area, and counts a diode
# only on the layers from the one that joins it to the gate upward. Each
# cell input that a signal input's net reaches therefore gets a diode beside
# it, joined by the lowest metals. The diode beside the pin itself stands
# outside the slice, in the top (flow/top/diodes.tcl), where the channel
# beside the slice has room for it. The clock
# input is left out: its net reaches the clock tree's root buffer, and its
# top wire comes from a tap buffer beside the pin.
#
# slice_port_diodes adds only the diodes that are missing: a cell input with
# no diode of its net within PORT_DIODE_LOAD_REACH um (30 um: on the global
# placement of the slice at 4e8d384, the legalizer put 143 of 262 such
# diodes within 5 um of their cell, 72 within 10 um and the rest within
# 30 um). With max_loads above 0 it skips a net of more loads than that.
# The flow calls it after the global placement (global_placed.tcl), before
# the global route (global_route.tcl) and after the repair on the routed
# slice (eco.tcl), whose buffers can give an input net new loads. The caller
# legalizes the new cells. A diode whose load has moved behind a new hold
# cell stays on the input's net, where it still joins the net's wire.
set ::port_diode_master sg13g2_antennanp
set ::port_diode_load_reach 30.0

proc port_diode_near {diodes x y reach} {
  foreach point $diodes {
    lassign $point dx dy
    if {abs($dx - $x) + abs($dy - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

proc slice_port_diodes {{max_loads 0}} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::port_diode_master]
  if {$master eq "NULL"} {
    utl::error FLW 931 "port diodes: no cell $::port_diode_master"
  }
  set dbu  [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set width  [$master getWidth]
  set load_reach [expr {$::port_diode_load_reach * $dbu}]
  set serial 0
  set added_loads 0
  set inputs 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    incr inputs
    set diodes {}
    set loads {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $::port_diode_master} {
        lappend diodes [$inst getLocation]
      } elseif {![$iterm isOutputSignal]} {
        lappend loads $inst
      }
    }
    if {$max_loads > 0 && [llength $loads] > $max_loads} continue
    set targets {}
    foreach inst $loads {
      lassign [$inst getLocation] lx ly
      if {[port_diode_near $diodes $lx $ly $load_reach]} continue
      set dx [expr {max([$core xMin], $lx - $width)}]
      lappend targets [list $dx $ly]
      lappend diodes [list $dx $ly]
    }
    foreach target $targets {
      lassign $target x y
      while {[$block findInst "port_antenna_$serial"] ne "NULL"} {
        incr serial
      }
      set inst [odb::dbInst_create $block $master "port_antenna_$serial"]
      $inst setLocation [expr {round($x)}] [expr {round($y)}]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      incr added_loads
    }
  }
  utl::info FLW 933 "port diodes on $inputs signal inputs: $added_loads added beside cell inputs"
  return $added_loads
}
