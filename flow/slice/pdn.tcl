# ---------------------------------------------------------------------------
# pdn.tcl
# Slice power grid, supply pins on Metal5
# ---------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Grid
# ---------------------------------------------------------------------------
# Metal4 is also the top signal layer, so its straps take 2 x 2.0 um in every
# 50.4 um (8%). Metal5 carries no signals and takes the wide straps, which
# are the supply pins where the top's TopMetal1 straps cross them.
define_pdn_grid -name slice -voltage_domains CORE -pins Metal5

add_pdn_stripe -grid slice -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid slice -layer Metal4 -width 2.0 -spacing 23.2 -pitch 50.4 -offset 12.0
add_pdn_stripe -grid slice -layer Metal5 -width 4.0 -spacing 11.12 -pitch 30.24 -offset 7.56 \
  -extend_to_boundary

add_pdn_connect -grid slice -layers {Metal1 Metal4}
add_pdn_connect -grid slice -layers {Metal4 Metal5}
