# ---------------------------------------------------------------------------
# route_layers.tcl
# Signal layers and placement-time routing capacity
# ---------------------------------------------------------------------------
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4

# The placer reads this capacity too, so it stays uniform here. The per-layer
# values for global routing are set just before it.
set_global_routing_layer_adjustment Metal2-Metal4 0.3
