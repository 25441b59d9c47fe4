# ---------------------------------------------------------------------------
# views.tcl
# Slice abstract and one timing view per session
# ---------------------------------------------------------------------------
# One corner is loaded per session: with several, every view would get the
# slow corner's clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_SOURCE)
set views $::env(SLICE_VIEWS)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb

# The clock alone: a driving cell on the ports would be counted into every
# arc of the model.
create_clock -name paint_clk -period 7.407 [get_ports paint_clk]

# Sign-off times the slow corner with 12% more wire capacitance than the
# nominal extraction and the fast corner with 12% less, and the views follow
# it through a copy of the SPEF with its capacitance unit scaled.
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  set nominal [open $::env(RESULTS_DIR)/$stage.spef]
  set scaled  [open $::env(RESULTS_DIR)/${stage}_$corner.spef w]
  while {[gets $nominal line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      set line "*C_UNIT $scale PF"
    }
    puts $scaled $line
  }
  close $nominal
  close $scaled
  read_spef $::env(RESULTS_DIR)/${stage}_$corner.spef
} else {
  estimate_parasitics -placement
}
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}

file mkdir $views
write_timing_model -library_name paint_slice_$corner $views/paint_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/paint_slice.lef
}
