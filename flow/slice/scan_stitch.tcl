# ---------------------------------------------------------------------------
# scan_stitch.tcl
# Four scan chains stitched by placement
# ---------------------------------------------------------------------------
# The flops are split by x into four strips of equal count, one chain each,
# and each chain runs up its strip row band by row band, turning at the strip
# edges. The slice has one clock, whose gated branches all pass in shift, so
# no lockup latch is needed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_en [[$block findBTerm scan_en] getNet]
set chains 4
set band [expr {int(4 * 3.78 * $dbu)}]

# Returns the net on an instance pin, creating one if the pin is open.
proc pin_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc move_pin {iterm net} {
  if {[$iterm getNet] eq $net} {
    return
  }
  $iterm disconnect
  $iterm connect $net
}

# Places a sg13g2_buf_1 at a port's pin, inside the core. The ports' own
# buffers come from buffer_ports ahead of global placement, when scan_in is
# still unread and scan_out tied low, so the chains get theirs here.
proc port_buffer {block bterm name} {
  set master [[ord::get_db] findMaster sg13g2_buf_1]
  set inst [odb::dbInst_create $block $master $name]
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Removes tie cells and buffers whose output no longer reaches a load, such
# as the ties that held scan_out low in the RTL and their port buffers.
proc remove_idle_drivers {block} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf_* $master]} {
        continue
      }
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output $iterm
        }
      }
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

# ---------------------------------------------------------------------------
# Flops in placement order
# ---------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend flops [list $x $y $inst]
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
if {$count < $chains} {
  utl::error FLW 911 "scan stitch: only $count scan flops"
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set strip [lrange $flops $first $last]

  set ordered {}
  foreach flop $strip {
    lassign $flop x y inst
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? 100000000 - $x : $x}]
    lappend ordered [list [expr {$row * 100000000 + $along}] $inst]
  }
  set ordered [lsort -integer -index 0 $ordered]

  # A chain ends on a flop whose output reaches no port, so that scan_out
  # never shares a net with a functional output.
  for {set end [expr {[llength $ordered] - 1}]} {$end > 0} {incr end -1} {
    set net [[[lindex $ordered $end 1] findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
      break
    }
  }
  set ordered [concat [lreplace $ordered $end $end] [list [lindex $ordered $end]]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $port_net
  }
  set buffer [port_buffer $block $scan_in "scan_input$chain"]
  [$buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $block "scan_chain${chain}_0"]
  [$buffer findITerm X] connect $previous

  set index 0
  foreach item $ordered {
    set inst [lindex $item 1]
    move_pin [$inst findITerm SCD] $previous
    move_pin [$inst findITerm SCE] $scan_en
    set previous [pin_net $block [$inst findITerm Q] "scan_chain${chain}_[incr index]"]
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {[$scan_out getNet] ne "NULL"} {
    $scan_out disconnect
  }
  set buffer [port_buffer $block $scan_out "scan_output$chain"]
  [$buffer findITerm A] connect $previous
  set port_net [odb::dbNet_create $block "scan_chain${chain}_out"]
  [$buffer findITerm X] connect $port_net
  $scan_out connect $port_net
  utl::info FLW 912 "scan chain $chain: [llength $ordered] flops"
}

utl::info FLW 913 "idle drivers removed: [remove_idle_drivers $block]"
