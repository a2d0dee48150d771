# ============================================================================
# eco.tcl : one round of the repair stage on the routed database
# ============================================================================
#
# Reads a routed layout with the parasitics that sign-off extracted from
# its final layout, and repairs what the flow's own wire estimate hid:
# slew and capacitance on long nets with small drivers, setup paths through
# them, clock-pin slew on registers that the tree builder hung far from
# their buffer or on a trunk net, and hold. Run r05 showed that a repair
# which adds buffers misjudges their new nets, which carry no extraction
# (buf_1 cells on 237 to 434 fF); so design rules and setup are repaired
# here by resizing, which keeps every net and its extraction, and buffers
# go in only for clock sinks, for nets past their family's largest drive,
# and for hold.
# Only new and resized cells are legalized; the nets they touch are routed
# again (global route, detailed route of the nets without wires, antenna
# repair). The result is written as the round's 5_route.odb, on which the
# stock finishing steps run.
#
# A layout that already meets setup, hold, every core pin's slew and
# capacitance limit and sign-off's clock-pin slew limit on the extraction
# is left as it is: the round writes met.rpt instead, and the stage ends
# (flow/eco.mk).
#
# SRAM read paths whose setup slack is negative are pulled to their pin
# first (run r04's bank 7; none on run r06's layout).
#
# Inputs (flow/eco.mk): 5_4_eco_in.odb and .sdc in the round's results,
# and TRK_ECO_SPEF_SLOW, TRK_ECO_SPEF_FAST (sign-off's SPEF of the source
# layout).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_in.odb 5_4_eco_in.sdc
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] eco_procs.tcl]

# ============================================================================
# The stage
# ============================================================================

set_dont_use $::env(DONT_USE_CELLS)
::trk_eco::read_extracted slow $::env(TRK_ECO_SPEF_SLOW)
::trk_eco::read_extracted fast $::env(TRK_ECO_SPEF_FAST)
::trk_eco::report_state "source layout, extracted"
if {[::trk_eco::targets_met]} {
  ::trk_eco::log "targets met on the source layout: no repair"
  exit
}

::trk_eco::snapshot
remove_fillers
::trk_eco::remove_placement_blockages

# Read paths and far clock sinks first, on legal places
::trk_eco::pull_read_paths
::trk_eco::legalize
foreach entry $::trk_eco::pulled_cells {
  lassign $entry inst x y
  lassign [$inst getLocation] lx ly
  ::trk_eco::log "pulled [$inst getName] to [::trk_eco::um $x] [::trk_eco::um $y], legal at [::trk_eco::um $lx] [::trk_eco::um $ly]"
}
::trk_eco::far_clock_sinks
::trk_eco::slow_clock_sinks
::trk_eco::legalize
::trk_eco::report_state "after moves (stale parasitics on moved nets)"

# Design rules and setup by resizing only: a resized cell keeps its nets,
# so their extracted parasitics stay valid. Buffers go in only where the
# largest size is not enough, and for hold.
# The transition limit is tightened by the margin while the rules are
# repaired, since rerouting the resized cells' nets changes them a little.
set_max_transition [expr {$::trk_eco::max_transition_ns * (1.0 - $::trk_eco::slew_margin / 100.0)}] [current_design]
::trk_eco::resize_for_rules
::trk_eco::buffer_remaining_rules
set_max_transition $::trk_eco::max_transition_ns [current_design]
::trk_eco::legalize
::trk_eco::report_state "after design-rule repair"
::trk_eco::upsize_path_buffers $::trk_eco::setup_margin_ns
::trk_eco::legalize
::trk_eco::report_state "after path buffers"
repair_timing -setup -setup_margin $::trk_eco::setup_margin_ns -sequence $::trk_eco::setup_moves -verbose
::trk_eco::legalize
::trk_eco::report_state "after setup repair"
repair_timing -hold -hold_margin $::trk_eco::hold_margin_ns -verbose
::trk_eco::legalize
::trk_eco::report_state "after repair"

if {[info exists ::env(TRK_ECO_STOP)] && $::env(TRK_ECO_STOP) eq "repair"} {
  write_db $::env(RESULTS_DIR)/5_4_eco_repair.odb
  exit
}

# Routing of the touched nets
set touched [::trk_eco::changed_nets]
::trk_eco::log "nets rerouted: [llength $touched]"
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
# A fresh global route of every net: the incremental mode of the router
# stops on a database read from disk (GRT-0703 at the first removed
# buffer). Nets that keep their wires keep them in detailed routing.
source $::env(FASTROUTE_TCL)
# Run r05's first attempt ended with three gcells over by one track each
# (two at bank 6's south-west corner, one west of the core), which the
# router stops on; the detailed router takes such overflow (its routing of
# that attempt ended at 0 violations).
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt -allow_congestion {*}$::env(GLOBAL_ROUTE_ARGS)

set route_args [::trk_eco::route_args]
detailed_route {*}$route_args
write_db $::env(RESULTS_DIR)/5_4_eco_drt.odb

# Antenna repair reroutes globally; with the congestion allowed above, it
# must allow it too, or the detailed router refuses the guides (DRT-0352,
# run r05's second attempt).
set rounds 0
while {[check_antennas] && $rounds < 4} {
  repair_antennas -allow_congestion
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
