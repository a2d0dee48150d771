# ============================================================================
# sram_keepout.tcl : Metal4 over the loop SRAM closed to signals
# ============================================================================

# The SRAM abstracts obstruct Metal4 only in stripes between their Metal4
# supply pins, and the router treats the rest as free. Band B's traffic
# crosses the loop SRAM there and shorted or crowded those pins: 403 of the
# last 438 markers of run r02 and 834 of 890 of run r03 lay over it, against
# a few over the banks, whose rows carry little traffic. Metal4 over the loop
# SRAM is therefore closed both for the detailed router (an obstruction) and
# for the global router, which does not derate its capacity for an
# obstruction over a macro (a region adjustment).
set block  [ord::get_db_block]
set metal4 [[ord::get_db_tech] findLayer Metal4]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
    continue
  }
  set box [$inst getBBox]

  set covered 0
  foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    if {[$shape getTechLayer] eq $metal4 && [$shape xMin] <= [$box xMin] && [$shape yMin] <= [$box yMin]
        && [$shape xMax] >= [$box xMax] && [$shape yMax] >= [$box yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }

  set_global_routing_region_adjustment [list \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]] \
    -layer Metal4 -adjustment 1.0
}
