# ============================================================================
# grt_pre.tcl : routing capacity for global routing
# ============================================================================

# The floorplan's settings travel in the database, but this stage takes the
# current ones, so that a change of capacity needs no new placement.
source $::env(FASTROUTE_TCL)
