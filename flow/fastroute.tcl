# ============================================================================
# fastroute.tcl : global routing layers and capacity
# ============================================================================

# Clock nets stay on Metal4 and Metal5, whose resistance the tree's wire
# estimate assumes (cts_pre.tcl). Routed on the lower layers in run r02, the
# register tree came out 0.5 ns faster than the estimate against which the
# tree was balanced and hold was repaired, and global routing then repaired
# 850 new hold misses.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

# Metal2 and Metal3 keep some capacity free for the detailed router's pin
# access. With 0.65 and 0.5 the first routed run ended with 101 overflows
# where band B's traffic crosses from the spine to its east half, beside
# the loop SRAM. Lower reserves cleared them on that placement, and the
# placement of the corrected RTL still left 9 at the same crossing with
# 0.3, 0.2 and 0.1, so the reserves are smaller still.
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05
set_global_routing_layer_adjustment TopMetal1 0.05
