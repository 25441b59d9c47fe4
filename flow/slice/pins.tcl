# ---------------------------------------------------------------------------
# pins.tcl
# Slice pin plan on the east edge
# ---------------------------------------------------------------------------
# Every signal pin lies on the east edge, on Metal3 tracks. The west copies
# are placed R0 and the east copies MY, so the same plan faces the central
# column in all four, and mirroring keeps each pin on its track.

# Ports named by the patterns, in the order given, bus bits from the top bit
# down. A pattern that matches nothing stops the flow.
proc slice_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} {
      utl::error FLW 901 "pin plan: no port matches $pattern"
    }
    set group {}
    foreach port $ports {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary -decreasing $group]
  }
  return $names
}

# Places the ports from track top_track downward, step tracks apart, and
# returns the next free track below them.
proc place_column {names top_track step} {
  set track $top_track
  foreach name $names {
    place_pin -pin_name $name -layer Metal3 \
      -location [list $::slice_edge_um [expr {$track * 0.42}]] \
      -pin_size {0.80 0.20} -force_to_die_boundary
    set track [expr {$track - $step}]
  }
  return $track
}

# ---------------------------------------------------------------------------
# Edge geometry
# ---------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::slice_edge_um [expr {[[$block getDieArea] xMax] / double($dbu)}]
set tracks [expr {int([[$block getDieArea] yMax] / (0.42 * $dbu))}]
set middle [expr {$tracks / 2}]

# Four tracks (1.68 um) between neighbouring pins leave Metal3 room to turn
# every pin toward its first register.
set step 4

# ---------------------------------------------------------------------------
# North: setup bus and deal, from the north band
# ---------------------------------------------------------------------------
set names [slice_ports {setup_valid setup_ctx setup_addr* setup_data* deal_*}]
place_column $names [expr {$tracks - 48}] $step

# ---------------------------------------------------------------------------
# Middle: ramp request, clock and reset, ramp response
# ---------------------------------------------------------------------------
# The request group ends 24 tracks above the clock pin and the response
# group starts as far below it, which keeps the clock input clear of both.
set names [slice_ports {front_enable ramp_req_valid ramp_req_entry0* ramp_req_entry1*}]
set top [expr {$middle + 24 + [llength $names] * $step}]
place_column $names $top $step

place_column [slice_ports paint_clk] $middle $step
place_column [slice_ports paint_rst_n] [expr {$middle - 12}] $step

set names [slice_ports {back_enable ramp_rsp_valid ramp_rsp_data0* ramp_rsp_data1*}]
place_column $names [expr {$middle - 24}] $step

# ---------------------------------------------------------------------------
# South: pixel output, then the test pins at the end
# ---------------------------------------------------------------------------
set names [slice_ports {pix_valid pix_data*}]
place_column $names [expr {48 + 24 + 10 * $step + [llength $names] * $step}] $step

set names [slice_ports {scan_en scan_mode scan_in* scan_out*}]
place_column $names [expr {48 + 10 * $step}] $step
