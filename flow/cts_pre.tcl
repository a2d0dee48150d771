# ============================================================================
# cts_pre.tcl : take the SRAM clock pins off the register tree
# ============================================================================

# The SRAM clock pins are left out of the tree and get their own short branch
# after it (cts_post.tcl), so that they lead the registers by about 1 ns and
# the SRAM inputs need no hold buffers.
namespace eval ::trk_cts {

variable sram_clocks {}
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm A_CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 921 "SRAM [$inst getName] has no clock."
  }
  lappend sram_clocks [list [$inst getName] [$net getName]]
  $clock_pin disconnect
}

utl::info FLW 922 "[llength $sram_clocks] SRAM clock pins taken off the tree."

}

# Clock wires are estimated on the layers that global routing gives them
# (fastroute.tcl), so that the tree is balanced and hold is repaired
# against the delays that routing will show.
set_wire_rc -clock -layers {Metal4 Metal5}
