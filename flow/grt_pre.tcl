# ============================================================================
# grt_pre.tcl : tracks, capacity and keep-outs for global routing
# ============================================================================

# The floorplan's settings travel in the database, but this stage takes the
# current ones, so that a change of capacity needs no new placement.
source $::env(FASTROUTE_TCL)

# Tracks and keep-outs, likewise, so that a database from an older
# floorplan is routed on the current ones.
set block [ord::get_db_block]
foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
set hooks [file dirname [file normalize [info script]]]
source $hooks/tracks.tcl
source $hooks/sram_keepout.tcl
