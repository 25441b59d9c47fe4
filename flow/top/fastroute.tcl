# ---------------------------------------------------------------------------
# fastroute.tcl
# Global routing layers and capacity adjustments
# ---------------------------------------------------------------------------

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# The column's wires run vertically in the side channels on Metal2 and
# Metal4 and horizontally in the pair channels on Metal3 and Metal5, so the
# lower layers keep more of their capacity than in a cell-dense block.
# The pair channels' wires leave the column's edges on Metal3 and Metal5 at
# 23 or 24 of 24 tracks, so those two layers give up less.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.10
