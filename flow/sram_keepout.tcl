# ============================================================================
# sram_keepout.tcl : Metal4 over the SRAMs closed to signals
# ============================================================================

# The SRAM abstracts obstruct Metal4 only in part, between their Metal4
# supply pins. Signals routed there in run r02 shorted with those pins and
# the Metal5 straps' vias (403 of the last 438 detailed-routing markers lay
# over the loop SRAM). The keep-out is made before global placement, so that
# the routability-driven placer spreads cells against the routing that is
# really left beside the SRAMs.
set block [ord::get_db_block]
set metal4 [[ord::get_db_tech] findLayer Metal4]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
