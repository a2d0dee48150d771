# ============================================================================
# fastroute.tcl : global routing layers and capacity
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 and Metal3 keep some capacity free for the detailed router's pin
# access. With 0.65 and 0.5 the first routed run ended with 101 overflows in
# band B's crossing from the spine to the east half, and a net detoured
# through the pad ring, so both are set lower.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15
