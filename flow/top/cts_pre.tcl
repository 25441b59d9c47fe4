# ---------------------------------------------------------------------------
# cts_pre.tcl
# SRAM and slice clock pins held out of the tree
# ---------------------------------------------------------------------------

# The SRAMs are clocked TOP_SRAM_EARLY ahead of the registers: their address
# inputs have negative setup time to spare, the data-out path gains the
# margin, and most hold padding on the SRAM inputs is saved. Each slice's
# clock pin is driven early by the slice's own insertion delay
# (TOP_SLICE_EARLY), so that boundary registers on both sides see nearly the
# same arrival. The pins leave the net here, and cts_post.tcl joins them to
# an earlier point of the built tree.
set ::top_early_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "RM_IHPSG13_*" $master]} {
    set pin [$inst findITerm A_CLK]
    set early $::env(TOP_SRAM_EARLY)
  } elseif {$master eq "paint_slice"} {
    set pin [$inst findITerm paint_clk]
    set early $::env(TOP_SLICE_EARLY)
  } else {
    continue
  }
  lappend ::top_early_pins [list [$inst getName] [[$pin getMTerm] getName] $early]
  $pin disconnect
}
utl::info FLW 940 "clock pins held out of the tree: [llength $::top_early_pins]"
