# ---------------------------------------------------------------------------
# pdn.tcl
# Power grid of the top level
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Supply connections
# ---------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# TopMetal1 (vertical) and TopMetal2 (horizontal) straps are the supply pins.
# The cell rails join TopMetal1 directly, by a via stack through Metal2 to
# Metal5 at every rail that a strap crosses. The TopMetal1 offset puts the
# straps nearest the column's west and east edges about 22 um outside them
# (with 13.6 um, a VSS strap stood 14.5 um west of the column, beside the
# corner of pair 1's channel mouth where the repair routes left their faults,
# and several faults lay within 3.5 um of its via stacks; runs/route_14.rst,
# section 12). The straps of VDD and VSS alternate every 37.8 um, and the
# column is 20 such steps and 28.48 um wide, so 22 um on both sides is the
# most that one offset gives.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 5.6
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------
# Their VDD!, VDDARRAY! and VSS! pins run upright on Metal4 across the macro.
# Metal5 straps cross them and meet TopMetal1. Two pairs per 64 rows leave
# most of Metal5 over the column to the pair channels' signals.
define_pdn_grid -name sram -macro -voltage_domains CORE -grid_over_boundary \
  -cells {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 30.0 -offset 6.0

# A ramp bank has VDDARRAY! only from 45.5 um up, which no pair crosses in
# an R0 macro, so one more VDD strap runs at 50 um in every macro.
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 200.0 -offset 50.0 -nets VDD
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# ---------------------------------------------------------------------------
# Slices
# ---------------------------------------------------------------------------
# A slice's supply pins are its Metal5 straps; the top's TopMetal1 straps
# cross them and drop vias where they meet.
define_pdn_grid -name slice -macro -voltage_domains CORE -cells paint_slice
add_pdn_connect -grid slice -layers {Metal5 TopMetal1}
