# ============================================================================
# strip_release.tcl : placement blockages end with global placement
# ============================================================================

# The partial blockage over bank 7's register strip (flow/macros.tcl) caps
# the global placer's density there. The detailed placer reads any
# placement blockage as a hard one: in run r04 the strip held no cell, and
# the legalizer moved bank 7's capture registers south of the loop SRAM,
# 1.13 ns short of setup at the slow corner. Once the global placement has
# spread the cells, the blockages are removed, so that legalization keeps
# them where the global placer put them.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  utl::info FLW 941 [format "placement blockage removed before detailed placement: %.2f %.2f %.2f %.2f, max density %.0f%%" \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] [$blockage getMaxDensity]]
  odb::dbBlockage_destroy $blockage
}
