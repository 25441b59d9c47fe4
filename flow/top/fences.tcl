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

# The logic of a pair channel is the hierarchy that its two SRAMs share (the
# pair instance with its repeaters and both banks), or each SRAM's wrapper
# where they share none.
proc channel_prefixes {lower upper} {
  set lower_path [split [$lower getName] /]
  set upper_path [split [$upper getName] /]
  set shared {}
  foreach a $lower_path b $upper_path {
    if {$a ne $b} break
    lappend shared $a
  }
  if {[llength $shared]} {
    set prefixes [list "[join $shared /]/"]
  } else {
    set prefixes [lmap sram [list $lower $upper] {string cat [file dirname [$sram getName]] /}]
  }
  return $prefixes
}

proc channel_logic {prefixes} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix [$inst getName]]} {
        lappend found $inst
        break
      }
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
set ::top_channel_logic {}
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
  set prefixes [channel_prefixes $lower $upper]
  set members [channel_logic $prefixes]
  foreach inst $members {
    set xs {}
    set ys {}
    foreach {other iterm} [neighbours $inst] {
      if {$other eq $lower || $other eq $upper} {
        lappend xs [lindex [$iterm getAvgXY] 1]
        lappend ys [expr {$other eq $lower ? $y0 + ($y1 - $y0) / 4 : $y1 - ($y1 - $y0) / 4}]
      }
    }
    if {[llength $xs]} {
      dict set place $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                 [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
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
      set x $x0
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

      # a wide cell wanted at the east end goes to the last site that holds it
      if {$start + $width > $row_x1} {
        set start [expr {$row_x0 + int(floor(($row_x1 - $width - $row_x0) / double($site))) * $site}]
        if {$start < [dict get $fill $row_y]} continue
      }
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
  lappend ::top_channel_logic [list $x0 $y0 $x1 $y1 {*}$prefixes]
}
utl::info FLW 951 "pair channels held: [llength $::top_channel_boxes], cells set in them: [llength $::top_channel_cells]"

# ---------------------------------------------------------------------------
# Synchronizers beside the clock and reset pins
# ---------------------------------------------------------------------------
# The clock and reset pins sit on the north edge above the column's centre
# (pins.tcl). The synchronizers (TOP_SYNCHRONIZERS) are set in the top row
# there and kept FIRM through global placement, so that the reset tree and
# the crossings start in the north band, whatever pulls their loads.
set column_x0 [tcl::mathfunc::min {*}[lmap sram $srams {[$sram getBBox] xMin}]]
set column_x1 [tcl::mathfunc::max {*}[lmap sram $srams {[$sram getBBox] xMax}]]
set top_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < $column_x0 && [$box xMax] > $column_x1
      && ($top_row eq "" || [$box yMin] > [[$top_row getBBox] yMin])} {
    set top_row $row
  }
}
set site [[$top_row getSite] getWidth]
set row_x0 [[$top_row getBBox] xMin]
set synchronizers {}
foreach inst [$block getInsts] {
  foreach prefix $::env(TOP_SYNCHRONIZERS) {
    if {[string equal -length [string length "$prefix/"] "$prefix/" [$inst getName]]} {
      lappend synchronizers $inst
    }
  }
}
set width [tcl::mathop::+ 0 {*}[lmap inst $synchronizers {[$inst getMaster] getWidth}]]
set x [expr {($column_x0 + $column_x1 - $width) / 2}]
set x [expr {$row_x0 + ($x - $row_x0) / $site * $site}]
set ::top_north_cells {}
foreach inst $synchronizers {
  $inst setOrient [$top_row getOrient]
  $inst setLocation $x [[$top_row getBBox] yMin]
  $inst setPlacementStatus FIRM
  set x [expr {$x + [[$inst getMaster] getWidth]}]
  lappend ::top_north_cells [$inst getName]
}
utl::info FLW 954 "synchronizer cells set beside the north pins: [llength $::top_north_cells]"

# The release step finds the lists in the database's properties, and
# channels_clear.tcl each channel's box and logic.
odb::dbStringProperty_create $block top_channel_cells [join $::top_channel_cells "\n"]
odb::dbStringProperty_create $block top_channel_boxes [join $::top_channel_boxes "\n"]
odb::dbStringProperty_create $block top_north_cells [join $::top_north_cells "\n"]
odb::dbStringProperty_create $block top_channel_logic [join $::top_channel_logic "\n"]
