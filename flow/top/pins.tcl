# ---------------------------------------------------------------------------
# pins.tcl
# Pin sides and groups of the top
# ---------------------------------------------------------------------------

set block [ord::get_db_block]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# Pins lie between the slice lanes, above the north band and below the south band.
# The constraints are kept in the database for the later pin placement.
set west_edge 0
set east_edge [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "paint_slice"} continue
  set box [$inst getBBox]
  if {[$box xMax] < [[$block getDieArea] dx] / 2} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
}
set dbu    [$block getDbUnitsPerMicron]
set west   [expr {$west_edge / double($dbu) + $::env(TOP_SLICE_HALO)}]
set east   [expr {$east_edge / double($dbu) - $::env(TOP_SLICE_HALO)}]
set middle [expr {($west + $east) / 2.0}]

# Clocks and resets enter above the column's centre.
set_io_pin_constraint -region top:[expr {$middle - 30}]-[expr {$middle + 30}] \
  -pin_names [port_names {paint_clk fabric_clk paint_rst_n fabric_rst_n}] -group -order

# Span input to the west, AHB-Lite to the east of them
set_io_pin_constraint -region top:[expr {$west + 100}]-[expr {$middle - 40}] \
  -pin_names [port_names {span_valid span_ready span_data*}] -group -order
set_io_pin_constraint -region top:[expr {$middle + 40}]-[expr {$east - 100}] \
  -pin_names [port_names {ahb_*}] -group -order

# Scan ports at both ends of the north edge
set_io_pin_constraint -region top:$west-[expr {$west + 90}] \
  -pin_names [port_names {scan_en scan_mode scan_in*}] -group -order
set_io_pin_constraint -region top:[expr {$east - 90}]-$east \
  -pin_names [port_names {scan_out*}] -group -order

# Color output on the south edge, below the south band
set_io_pin_constraint -region bottom:[expr {$west + 20}]-[expr {$east - 20}] \
  -pin_names [port_names {color_*}] -group -order
