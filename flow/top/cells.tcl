# ---------------------------------------------------------------------------
# cells.tcl
# Table of instances for the unit picture
# ---------------------------------------------------------------------------
read_db $::env(CELLS_DB)
set table [open $::env(CELLS_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  set box [$inst getBBox]
  puts $table [format "%s %s %d %d %d %d" [string map {\\ {}} [$inst getName]] \
    [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
close $table
