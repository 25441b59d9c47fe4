# ---------------------------------------------------------------------------
# congestion.tcl
# Congestion map and overflow of the global route
# ---------------------------------------------------------------------------

# The map is the router's own usage of each gcell in percent of its
# capacity, written as a table that flow/top/picture.py draws. It needs a
# session with -gui (top.mk runs global route so); without one the stage
# fails here.
if {![gui::enabled]} {
  utl::error FLW 960 "no congestion map without -gui (OR_ARGS=-gui)"
}
set map_file $::env(REPORTS_DIR)/congestion_map.csv
gui::dump_heatmap Routing $map_file

# ---------------------------------------------------------------------------
# Overflowing gcells by region
# ---------------------------------------------------------------------------
# The column is the box around the SRAMs, the side channels lie beside it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set column {}
foreach inst [$block getInsts] {
  if {![string match "RM_IHPSG13_*" [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$column eq ""} {
    set column $edges
  } else {
    lassign $column x0 y0 x1 y1
    set column [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                     [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
lassign [lmap value $column {expr {$value / double($dbu)}}] column_x0 column_y0 column_x1 column_y1

set over(column) 0
set over(beside) 0
set over(elsewhere) 0
set cells 0
set file [open $map_file]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line ","] x0 y0 x1 y1 value
  incr cells
  if {$value <= 100.0} continue
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  if {$y < $column_y0 || $y > $column_y1} {
    incr over(elsewhere)
  } elseif {$x >= $column_x0 && $x <= $column_x1} {
    incr over(column)
  } elseif {$x >= $column_x0 - 300 && $x <= $column_x1 + 300} {
    incr over(beside)
  } else {
    incr over(elsewhere)
  }
}
close $file

set summary [open $::env(REPORTS_DIR)/congestion_summary.txt w]
puts $summary "gcells                        $cells"
puts $summary "over capacity, column         $over(column)"
puts $summary "over capacity, side channels  $over(beside)"
puts $summary "over capacity, elsewhere      $over(elsewhere)"
close $summary
utl::info FLW 961 "gcells over capacity: column $over(column), side channels $over(beside), elsewhere $over(elsewhere)"
