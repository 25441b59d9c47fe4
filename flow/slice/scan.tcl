# ---------------------------------------------------------------------------
# scan.tcl
# Clock gate test enables and scan flops
# ---------------------------------------------------------------------------
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# ---------------------------------------------------------------------------
# Clock gate test enables
# ---------------------------------------------------------------------------
# Yosys ties the SCE of every inferred gate low, so shift would stop the
# registers behind it. Every sg13g2_slgcp_1 gets its SCE from scan_en, and
# the tie cells left without a load are removed.
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set enable [$inst findITerm SCE]
  set old [$enable getNet]
  if {$old eq $scan_en} {
    continue
  }
  $enable disconnect
  $enable connect $scan_en
  incr moved
  if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
    set tie [[lindex [$old getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $old
  }
}
utl::info FLW 902 "clock gates moved onto scan_en: $moved"

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------
# The kit's scan flops replace the plain ones here, because scan_replace
# fails once the power grid is built. The chains are stitched after global
# placement, in placement order.
scan_replace
