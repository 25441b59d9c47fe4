# ---------------------------------------------------------------------------
# cts_pre.tcl
# SRAM clock pins held out of the tree
# ---------------------------------------------------------------------------

# The SRAMs are clocked about TOP_SRAM_EARLY ahead of the registers: their
# address inputs have negative setup time to spare, the data-out path gains
# the margin, and most hold padding on the SRAM inputs is saved. Their clock
# pins leave the net here and cts_post.tcl joins them to an earlier point of
# the built tree.
set ::top_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match "RM_IHPSG13_*" [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm A_CLK]
  lappend ::top_sram_clocks [$inst getName]
  $pin disconnect
}
utl::info FLW 940 "SRAM clock pins held out of the tree: [llength $::top_sram_clocks]"
