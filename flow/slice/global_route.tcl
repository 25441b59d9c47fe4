# ---------------------------------------------------------------------------
# global_route.tcl
# Layer capacity for global routing
# ---------------------------------------------------------------------------
# Crowding Metal2 slows detailed routing. With no signals on Metal5, Metal3
# carries the long horizontal wires and keeps most of its tracks.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
