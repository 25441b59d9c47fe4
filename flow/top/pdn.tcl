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
# The cell rails join TopMetal1 directly.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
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
