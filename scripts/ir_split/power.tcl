# ---------------------------------------------------------------------------
# power.tcl
# Instance power of one level at a global activity
# ---------------------------------------------------------------------------

proc fail {message} {
  puts "IR ERROR $message"
  exit 1
}

# ---------------------------------------------------------------------------
# Design and parasitics
# ---------------------------------------------------------------------------
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_db $::env(IR_DB)
read_sdc $::env(IR_SDC)

if {$::env(IR_SPEF) ne ""} {
  read_spef $::env(IR_SPEF)
  set parasitics spef
} else {
  source $::env(IR_SET_RC)
  estimate_parasitics -placement
  set parasitics placement
}

# ---------------------------------------------------------------------------
# Activity
# ---------------------------------------------------------------------------
# Every data pin toggles at the same rate. Clock pins keep their clock's
# rate, and a gated clock is taken as running.
set_power_activity -global -activity $::env(IR_ACTIVITY) -duty 0.5

# ---------------------------------------------------------------------------
# Instance power
# ---------------------------------------------------------------------------
# Instances of the skipped master take their power from their own level.
set skip $::env(IR_SKIP_MASTER)
set table [open $::env(IR_POWER) w]
set total 0.0
set skipped 0
set count 0
foreach inst [sta::network_leaf_instances] {
  if {[get_property $inst ref_name] eq $skip} {
    incr skipped
    continue
  }
  set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  if {![string is double -strict $watts]} {
    fail "no power for [get_full_name $inst]"
  }
  puts $table "[get_full_name $inst]\t$watts"
  set total [expr {$total + $watts}]
  incr count
}
close $table
if {$count == 0} {
  fail "no instance with power"
}
puts "IR power instances $count skipped $skipped parasitics $parasitics total_w $total"
puts "IR power done"
