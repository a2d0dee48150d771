# ============================================================================
# fastroute.tcl : global routing layers and capacity
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 and Metal3 keep some capacity free for the detailed router's pin
# access. With 0.65 and 0.5 the first routed run ended with 101 overflows
# where band B's traffic crosses from the spine to its east half, and with
# 0.4 and 0.3 still 43 at the corners of the pin strips below banks 6 and 7,
# so every layer keeps less back.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set_global_routing_layer_adjustment TopMetal1 0.1
