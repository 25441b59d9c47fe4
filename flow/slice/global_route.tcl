# ---------------------------------------------------------------------------
# global_route.tcl
# Layer capacity for global routing
# ---------------------------------------------------------------------------
# Crowding Metal2 slows detailed routing. With no signals on Metal5, Metal3
# carries the long horizontal wires and keeps most of its tracks.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15

# Antenna diodes on the input nets (port_diodes.tcl), placed before the
# global route. The repair on the routed slice, which sources this file for
# the layer settings above, adds its own after its repair (eco.tcl).
source [file join [file dirname [info script]] port_diodes.tcl]
if {![info exists ::slice_eco]} {
  slice_port_diodes
  global_connect
  detailed_placement
  check_placement -verbose
}
