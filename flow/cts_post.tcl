# ============================================================================
# cts_post.tcl : SRAM clock branch, constraints and repair after the tree
# ============================================================================

namespace eval ::trk_cts {

variable sram_clocks
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock branch
# ----------------------------------------------------------------------------

# Adds a clock buffer on a net at x, y (um) and returns its output net.
# Instance and net names differ, since a netlist cannot give both one name.
proc add_clock_buffer {name master input x y} {
  variable block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $output
}

# Centre of an SRAM's clock pin, moved 15 um off the macro into the band
# that its pin edge faces.
proc beside_clock_pin {inst} {
  set pin [[$inst findITerm A_CLK] getBBox]
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  if {abs([$pin yMin] - [$box yMin]) < abs([$pin yMax] - [$box yMax])} {
    set y [expr {[ord::dbu_to_microns [$box yMin]] - 15.0}]
  } else {
    set y [expr {[ord::dbu_to_microns [$box yMax]] + 15.0}]
  }
  return [list $x $y]
}

# Banks pair up by row (bank number / 2); the loop SRAM stays on its own
# gated clock.
array set row_banks {}
set loop_entry {}
foreach entry $sram_clocks {
  lassign $entry name net_name
  set inst [$block findInst $name]
  if {[regexp {bank\D*(\d+)} $name -> number]} {
    lappend row_banks([expr {$number / 2}]) $inst
    set bank_net [$block findNet $net_name]
  } else {
    set loop_entry [list $inst [$block findNet $net_name]]
  }
}

# One driver on the root net, beside the tree's first buffer, feeds a buffer
# for each bank row in the spine between the two banks' clock pins. With a
# single sg13g2_buf_8 driving the 1.8 mm trunk, the first placement led the
# registers by only 0.88 ns at the slow corner, so the driver is a buf_16.
set root_load ""
foreach iterm [$bank_net getITerms] {
  if {![$iterm isOutputSignal]} {
    set root_load [$iterm getInst]
    break
  }
}
set root_box [$root_load getBBox]
set root_x [ord::dbu_to_microns [$root_box xMin]]
set root_y [expr {[ord::dbu_to_microns [$root_box yMax]] + 5.0}]
set sram_root [add_clock_buffer sram_clock_root sg13g2_buf_16 $bank_net $root_x $root_y]

foreach row [lsort -integer [array names row_banks]] {
  set xs {}
  set ys {}
  foreach inst $row_banks($row) {
    lassign [beside_clock_pin $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
  set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
  set row_net [add_clock_buffer sram_clock_row$row sg13g2_buf_8 $sram_root $x $y]
  foreach inst $row_banks($row) {
    [$inst findITerm A_CLK] connect $row_net
  }
}

if {[llength $loop_entry]} {
  lassign $loop_entry inst gated_net
  lassign [beside_clock_pin $inst] x y
  set loop_net [add_clock_buffer sram_clock_loop sg13g2_buf_8 $gated_net $x $y]
  [$inst findITerm A_CLK] connect $loop_net
}

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port budgets and crossings count from the real clock arrivals from here on.
set ::clock_tree_built 1
source $::env(TRK_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement

report_clock_skew
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# The branch's buffers and those that the repair added need their supplies.
global_connect

report_worst_slack -max
report_worst_slack -min
report_tns

}
