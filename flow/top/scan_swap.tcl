# ---------------------------------------------------------------------------
# scan_swap.tcl
# Clock gate test enables and scan flip-flops
# ---------------------------------------------------------------------------

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

# ---------------------------------------------------------------------------
# Clock gate test enables
# ---------------------------------------------------------------------------
# Yosys ties the SCE of every inferred gate low, so shift would stop the
# registers behind it. Every sg13g2_slgcp_1 takes its SCE from scan_en, and
# tie cells left without a load are removed.
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set enable [$inst findITerm SCE]
  set old [$enable getNet]
  if {$old eq $scan_en} continue
  $enable disconnect
  $enable connect $scan_en
  incr moved
  if {$old ne "NULL" && [llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
    odb::dbInst_destroy [[lindex [$old getITerms] 0] getInst]
    odb::dbNet_destroy $old
  }
}
utl::info FLW 910 "clock gates moved onto scan_en: $moved"

# ---------------------------------------------------------------------------
# Scan flip-flops
# ---------------------------------------------------------------------------
# Each flip-flop is replaced by its scan twin of the same name, with SCE on
# scan_en (swapMaster needs equal pin lists). Synchronizer stages (the u_sync
# instances) stay plain, so that no chain passes through them, and so do the
# slice chain stages (u_scan_stage*), which are links of the slice chains.
set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twins $master_name]} continue
  if {[string match "*u_sync/*" [$inst getName]] || [string match "u_scan_stage*/*" [$inst getName]]} {
    incr kept
    continue
  }
  set name [$inst getName]
  $inst rename "${name}_plain"
  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master_name]] $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$twin findITerm SCE] connect $scan_en
  odb::dbInst_destroy $inst
  incr swapped
}
utl::info FLW 911 "flip-flops with scan: $swapped, synchronizer stages left plain: $kept"
