# ---------------------------------------------------------------------------
# global_placed.tcl
# After the global placement: scan chains, then the input nets' diodes
# ---------------------------------------------------------------------------
# The scan chains are stitched by placement (scan_stitch.tcl). Each cell
# input that a signal input's net reaches then gets its antenna diode
# (port_diodes.tcl) while the placement is still global, so that the
# legalizer makes room for it with the other cells: added on the legal
# placement, before the global route, the diodes beside the input buffers
# at the east core edge found no free sites near them. A net of more than
# 16 loads is left to the global route's hook (global_route.tcl): the
# placement's repair gives it a buffer tree first, as it does scan_en.
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] port_diodes.tcl]
slice_port_diodes 16
