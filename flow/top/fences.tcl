# ---------------------------------------------------------------------------
# fences.tcl
# Bank logic held in its SRAM pair channel
# ---------------------------------------------------------------------------

# No vertical wire can cross an SRAM (they block Metal1 to Metal4, and Metal5
# runs horizontally), so a net between two pair channels must detour through
# a side channel. Each pair channel therefore holds only the logic of its own
# two SRAMs (address select, bank data registers, write staging), and the
# return select, queues and arbiter stay in the side channels.
#
# The placer's regions count every macro of the die against a region's area
# (GPL-0302), so the channels are held another way: the bank logic is set
# near the SRAM pins it drives or reads and kept FIRM, and a placement
# blockage covers each channel, until global placement has ended
# (fences_release.tcl).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {round($::env(TOP_MACRO_HALO) * $dbu)}]

set srams {}
foreach inst [$block getInsts] {
  if {[string match "RM_IHPSG13_*" [[$inst getMaster] getName]]} {
    lappend srams $inst
  }
}

# The logic of an SRAM is its wrapper's parent instance (the wrapper alone
# where that is the top), found from the macro's own name.
proc sram_logic {sram} {
  set wrapper [file dirname [$sram getName]]
  set owner   [file dirname $wrapper]
  set prefix  [expr {$owner eq "." ? "$wrapper/" : "$owner/"}]
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[string equal -length [string length $prefix] $prefix [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Other instances on the nets of an instance
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend found [$other getInst] $other
      }
    }
  }
  return $found
}

# SRAMs whose pin edges face one channel share it.
set lowers [dict create]
set uppers [dict create]
foreach sram $srams {
  set box [$sram getBBox]
  if {[$sram getOrient] eq "MX"} {
    dict set lowers [$box yMax] $sram
  } else {
    dict set uppers [$box yMin] $sram
  }
}

set ::top_channel_cells {}
set ::top_channel_boxes {}
foreach bottom [lsort -integer [dict keys $lowers]] {
  set lower [dict get $lowers $bottom]
  set top ""
  foreach edge [lsort -integer [dict keys $uppers]] {
    if {$edge > $bottom} {
      set top $edge
      break
    }
  }
  if {$top eq ""} {
    utl::error FLW 950 "no upper SRAM faces [$lower getName]"
  }
  set upper [dict get $uppers $top]
  set x0 [[$lower getBBox] xMin]
  set x1 [[$lower getBBox] xMax]
  set y0 [expr {$bottom + $halo}]
  set y1 [expr {$top - $halo}]

  # -------------------------------------------------------------------------
  # Starting places: beside the SRAM pins, then beside placed neighbours
  # -------------------------------------------------------------------------
  set place [dict create]
  set members {}
  foreach sram [list $lower $upper] {
    set y [expr {$sram eq $lower ? $y0 + ($y1 - $y0) / 4 : $y1 - ($y1 - $y0) / 4}]
    foreach inst [sram_logic $sram] {
      lappend members $inst
      set xs {}
      foreach {other iterm} [neighbours $inst] {
        if {$other eq $lower || $other eq $upper} {
          lappend xs [lindex [$iterm getAvgXY] 1]
        }
      }
      if {[llength $xs]} {
        dict set place $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $y]
      }
    }
  }
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $members {
      if {[dict exists $place $inst]} continue
      set xs {}
      set ys {}
      foreach {other iterm} [neighbours $inst] {
        if {[dict exists $place $other]} {
          lassign [dict get $place $other] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs]} {
        dict set place $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                   [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      }
    }
  }
  # -------------------------------------------------------------------------
  # Rows of the channel, filled in order of the wanted x (no overlaps)
  # -------------------------------------------------------------------------
  # Global placement takes FIRM cells as they stand, and overlapping ones
  # leave it an overflow that it cannot spread, so each cell goes to the row
  # that puts it nearest its starting place, a row step counting four times a
  # step along the row.
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      set site [[$row getSite] getWidth]
      set start [expr {[$box xMin] + int(ceil(max(0, $x0 - [$box xMin]) / double($site))) * $site}]
      lappend rows [list [$box yMin] $start [expr {min($x1, [$box xMax])}] $site]
    }
  }
  if {![llength $rows]} {
    utl::error FLW 952 "no rows in the channel above [$lower getName]"
  }
  set middle [expr {($y0 + $y1) / 2}]
  set wanted {}
  foreach inst $members {
    if {[dict exists $place $inst]} {
      lassign [dict get $place $inst] x y
    } else {
      set x [expr {($x0 + $x1) / 2}]
      set y $middle
    }
    lappend wanted [list $inst $x $y]
  }
  set fill [dict create]
  foreach row $rows {
    dict set fill [lindex $row 0] [lindex $row 1]
  }
  foreach entry [lsort -real -index 1 $wanted] {
    lassign $entry inst x y
    set width [[$inst getMaster] getWidth]
    set x [expr {min($x, $x1 - $width)}]
    set best ""
    set best_cost 1e18
    foreach row $rows {
      lassign $row row_y row_x0 row_x1 site
      set start [expr {max(round($x), [dict get $fill $row_y])}]
      set start [expr {$row_x0 + int(ceil(($start - $row_x0) / double($site))) * $site}]
      if {$start + $width > $row_x1} continue
      set cost [expr {abs($start - $x) + 4 * abs($row_y - $y)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $row_y $start]
      }
    }
    if {$best eq ""} {
      utl::error FLW 953 "the channel above [$lower getName] is full"
    }
    lassign $best row_y start
    $inst setOrient R0
    $inst setLocation $start $row_y
    $inst setPlacementStatus FIRM
    dict set fill $row_y [expr {$start + $width}]
    lappend ::top_channel_cells [$inst getName]
  }

  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  lappend ::top_channel_boxes [list $x0 $y0 $x1 $y1]
}
utl::info FLW 951 "pair channels held: [llength $::top_channel_boxes], cells set in them: [llength $::top_channel_cells]"

# The release step finds both lists in the database's properties.
odb::dbStringProperty_create $block top_channel_cells [join $::top_channel_cells "\n"]
odb::dbStringProperty_create $block top_channel_boxes [join $::top_channel_boxes "\n"]
