# ============================================================================
# grt_pre.tcl : routing capacity and SRAM keep-outs for global routing
# ============================================================================

# The floorplan's settings travel in the database, but this stage takes the
# current ones, so that a change of capacity needs no new placement.
source $::env(FASTROUTE_TCL)

# ----------------------------------------------------------------------------
# Metal4 over the SRAMs
# ----------------------------------------------------------------------------

# The SRAM abstracts obstruct Metal4 only in part, between their Metal4
# supply pins. Signals routed there in run r02 shorted with those pins and
# the Metal5 straps' vias (403 of the last 438 detailed-routing markers lay
# over the loop SRAM), so Metal4 over each SRAM is closed to signals.
set block [ord::get_db_block]
set metal4 [[ord::get_db_tech] findLayer Metal4]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
