# ============================================================================
# macros.tcl : delay-line banks and loop SRAM placement
# ============================================================================

# Hooks run inside a procedure, so the script keeps its state in a namespace.
namespace eval ::trk_macros {

set block [ord::get_db_block]
set bank_master "RM_IHPSG13_1P_256x64_c2_bm_bist"
set loop_master "RM_IHPSG13_1P_64x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Find the SRAMs
# ----------------------------------------------------------------------------

# Banks are ordered by the number that follows "bank" in the hierarchy,
# whether the name reads u_bank_3 or gen_bank[3].u_bank.
set banks {}
set loops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $bank_master} {
    if {![regexp {bank\D*(\d+)} [$inst getName] -> number]} {
      utl::error FLW 911 "No bank number in [$inst getName]."
    }
    lappend banks [list $number $inst]
  } elseif {$master eq $loop_master} {
    lappend loops $inst
  }
}
set banks [lsort -integer -index 0 $banks]

if {[llength $banks] != 12 || [llength $loops] != 1} {
  utl::error FLW 912 "Expected 12 banks and one loop SRAM, found [llength $banks] and [llength $loops]."
}
foreach entry $banks expected {0 1 2 3 4 5 6 7 8 9 10 11} {
  if {[lindex $entry 0] != $expected} {
    utl::error FLW 913 "Bank numbers are not 0 to 11: [lsearch -all -inline -index 0 -subindices $banks *]."
  }
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_top    [ord::dbu_to_microns [$core yMax]]

set bank_master_db [[ord::get_db] findMaster $bank_master]
set loop_master_db [[ord::get_db] findMaster $loop_master]
set bank_width  [ord::dbu_to_microns [$bank_master_db getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master_db getHeight]]
set loop_width  [ord::dbu_to_microns [$loop_master_db getWidth]]
set loop_height [ord::dbu_to_microns [$loop_master_db getHeight]]

set row_height 3.78

# Positions snap to the cell rows so that no sliver rows are left.
proc snap {offset} {
  variable row_height
  return [expr {round($offset / $row_height) * $row_height}]
}

# Rows 2 and 3, and rows 4 and 5, stand back to back with one cell row
# between them. Flush, as in run r04, the kit's DRC deck found 5,156 Metal2
# spacing errors (M2.b) and 1,032 NWell spacing errors (NW.b1, 1.8 um)
# where the two SRAMs' edges met.
set pair_gap $row_height

# Band B is the control band and keeps the plan's share of the free height
# (508 of 1,332 um). Bands A and C share the rest. A configuration may give
# bands A and C their own heights (TRK_BAND_A, TRK_BAND_C, in um), and band
# B then takes the rest.
set free   [expr {$core_top - $core_bottom - 6 * $bank_height - 2 * $pair_gap}]
set band_b [snap [expr {0.383 * $free}]]
set band_a [snap [expr {($free - $band_b) / 2.0}]]
set band_c $band_a
if {[info exists ::env(TRK_BAND_A)] && [info exists ::env(TRK_BAND_C)]} {
  set band_a [snap $::env(TRK_BAND_A)]
  set band_c [snap $::env(TRK_BAND_C)]
}

# Bottom edge of each bank row, south to north, and its orientation.
# MX rows face their pins north, R0 rows south, so each band has pins on
# both sides.
set row_bottom [list \
  $core_bottom \
  [expr {$core_bottom + $bank_height + $band_a}] \
  [expr {$core_bottom + 2 * $bank_height + $band_a + $pair_gap}] \
  [expr {$core_top - 3 * $bank_height - $band_c - $pair_gap}] \
  [expr {$core_top - 2 * $bank_height - $band_c}] \
  [expr {$core_top - $bank_height}]]
set row_orient {MX R0 MX R0 MX R0}

set column_left [list $core_left [expr {$core_right - $bank_width}]]

# ----------------------------------------------------------------------------
# Place
# ----------------------------------------------------------------------------

# Puts the lower left corner of the oriented outline exactly at x, y, so that
# banks stay flush with the core edges.
proc place_flush {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  $inst setLocation [expr {[ord::microns_to_dbu $x] - [$box xMin]}] [expr {[ord::microns_to_dbu $y] - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

foreach entry $banks {
  lassign $entry number inst
  set row [expr {$number / 2}]
  set column [expr {$number % 2}]
  place_flush $inst [lindex $column_left $column] [lindex $row_bottom $row] [lindex $row_orient $row]
}

# The loop SRAM sits flush east with its pins facing bank 5 and its back
# about 80 um below bank 7's pin edge (78.26 um once snapped to the rows).
# Placed mid-band it split band B's east half in two, and their traffic met
# at its west end (433 of 444 router markers in run r03). The narrow strip
# is meant mainly for bank 7's registers, whose wires run west to the spine.
set band_b_top     [lindex $row_bottom 3]
set register_strip 80.0
set loop_bottom    [expr {$core_bottom + [snap [expr {$band_b_top - $register_strip - $loop_height - $core_bottom}]]}]
set loop_inst     [lindex $loops 0]
place_flush $loop_inst [expr {$core_right - $loop_width}] $loop_bottom R0

# ----------------------------------------------------------------------------
# Bank 7's register strip
# ----------------------------------------------------------------------------

# The global placer may fill 30% of the strip, room for bank 7's 283 cells
# (11% of it) and their repair buffers; other cells may take the rest of
# that share. The detailed placer reads such a blockage as a hard one (in
# run r04 the strip held no cell at all, and bank 7's capture registers
# went south of the loop SRAM), so flow/strip_release.tcl removes it before
# detailed placement. Left open, the placer filled half
# of it with loop-unit and link cells whose wires then had to leave round
# the SRAM's ends, and global routing overflowed at both of them. A fence
# for bank 7's cells instead stopped the placer's timing repair (RSZ-2008)
# on the chip reset net, which reaches them.
set bank7     [lindex $banks 7 1]
set bank7_box [$bank7 getBBox]
set loop_box  [$loop_inst getBBox]
set strip     [odb::dbBlockage_create $block [$loop_box xMin] [$loop_box yMax] [$loop_box xMax] [$bank7_box yMin]]
$strip setMaxDensity 30.0

foreach entry [concat $banks [list [list loop $loop_inst]]] {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  utl::info FLW 914 [format "%-48s %s  %.2f %.2f  %.2f %.2f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

}
