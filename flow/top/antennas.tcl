# ---------------------------------------------------------------------------
# antennas.tcl
# Antenna diodes at the pins of the slices and the SRAMs, before the global
# route (diodes.tcl); the legalizer then finds them sites.
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] diodes.tcl]
boundary_diodes
global_connect
detailed_placement
check_placement -verbose
