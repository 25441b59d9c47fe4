# ---------------------------------------------------------------------------
# scan_stitch.tcl
# Top scan chains stitched by clock domain and place
# ---------------------------------------------------------------------------

set block [ord::get_db_block]

# Chains 16 to 19 take the paint_clk flip-flops, chain 20 the fabric_clk ones.
set chains {paint_clk {16 17 18 19} fabric_clk {20}}

# The clock port behind a net, through buffers, inverters and clock gates.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match "sg13g2_slgcp_*" $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_inv_*" $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# ---------------------------------------------------------------------------
# Flip-flops by domain
# ---------------------------------------------------------------------------
set members [dict create paint_clk {} fabric_clk {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $members $root]} {
    utl::error FLW 920 "[$inst getName] is clocked from '$root', no chain takes it"
  }
  lassign [$inst getLocation] x y
  dict lappend members $root [list $inst $x $y]
}

# ---------------------------------------------------------------------------
# Order and stitch
# ---------------------------------------------------------------------------
# Flip-flops are taken row band by row band, in alternate directions, and the
# sequence is cut into equal chains, so that each chain stays compact (lsort
# is stable, so the second sort keeps the order within a band).
set band [expr {50 * [$block getDbUnitsPerMicron]}]
dict for {clock ports} $chains {
  set ordered {}
  foreach entry [dict get $members $clock] {
    lassign $entry inst x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend ordered [list $row $key $inst]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]
  set count [llength $ordered]
  set length [expr {($count + [llength $ports] - 1) / [llength $ports]}]

  foreach port $ports {
    set first [expr {[lsearch $ports $port] * $length}]
    set last  [expr {min($first + $length, $count) - 1}]
    set scan_in  [$block findBTerm "scan_in\[$port\]"]
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$port"]
      $scan_in connect $previous
    }

    foreach entry [lrange $ordered $first $last] {
      set inst [lindex $entry 2]
      set data [$inst findITerm SCD]
      $data disconnect
      $data connect $previous
      set output [$inst findITerm Q]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
    }

    # The RTL ties the port low: a tie cell left without a load goes too.
    set old [$scan_out getNet]
    $scan_out connect $previous
    if {$old ne "NULL" && ![llength [$old getBTerms]] && [llength [$old getITerms]] == 1} {
      set tie [[lindex [$old getITerms] 0] getInst]
      if {[string match "sg13g2_tie*" [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
      }
    }
    utl::info FLW 921 "chain $port ($clock): [expr {$last - $first + 1}] flip-flops"
  }
}
