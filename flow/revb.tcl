# ============================================================================
# revb.tcl : revision B hold and transition ECO
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_5_revb_in.odb

# Revision A's written SDC holds its own hold uncertainty and transition
# limit, so the project's SDC is read again with TRK_REV=B.
if {![info exists ::env(TRK_REV)] || $::env(TRK_REV) ne "B"} {
  error "revb: TRK_REV must be B in the environment"
}
set ::clock_tree_built 1
read_sdc $::env(TRK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

source [file join [file dirname [info script]] eco_procs.tcl]

# ============================================================================
# Procedures
# ============================================================================

namespace eval ::trk_revb {
  variable rows       ;# row y: {x1 x2} of each row segment
  variable occupied   ;# row y: {x1 x2 name} of each placed cell
  variable macros {}
}

# Cells that the stage must not move: every start cell while new ones are
# legalized, and every placed cell while antenna diodes go in.
proc ::trk_revb::hold_in_place {which} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {$which eq "start" && ![info exists ::trk_eco::places([$inst getName])]} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  return $held
}

proc ::trk_revb::release {held} {
  foreach inst $held { $inst setPlacementStatus PLACED }
}

# Nets whose pins differ from the snapshot: new nets, and the nets that a
# buffer split
proc ::trk_revb::rewired_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[info exists ::trk_eco::terms($name)] && $::trk_eco::terms($name) eq [::trk_eco::net_terms $net]} continue
    lappend nets $net
  }
  return $nets
}

# New cells are legalized, and the rewired nets get parasitics estimated
# from placement. Sign-off's extraction would otherwise still give a split
# net its whole wire, which hid a hold miss of 29 ps behind a buffer on a
# flip-flop's output in the first trial on run r12. The estimate crashes
# until the resizer has inserted a cell, which every rewired net implies.
proc ::trk_revb::place_new_cells {} {
  set held [hold_in_place start]
  ::trk_eco::legalize
  release $held
  set nets [rewired_nets]
  if {![llength $nets]} return
  est::set_parasitics_src placement
  foreach net $nets {
    est::estimate_parasitic_net [get_nets [$net getName]]
  }
  sta::delays_invalid
  ::trk_eco::log "parasitics estimated on [llength $nets] rewired nets"
}

proc ::trk_revb::index_rows {} {
  variable rows
  variable occupied
  variable macros
  array unset rows
  array unset occupied
  set macros {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend rows([$box yMin]) [list [$box xMin] [$box xMax]]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lappend occupied([$box yMin]) [list [$box xMin] [$box xMax] [$inst getName]]
    }
  }
}

# Whether a cell, as placed now, lies on one row segment and overlaps no
# other cell or macro
proc ::trk_revb::fits {inst} {
  variable rows
  variable occupied
  variable macros
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  if {![info exists rows($y1)]} { return 0 }
  set on_row 0
  foreach segment $rows($y1) {
    lassign $segment a b
    if {$a <= $x1 && $x2 <= $b} { set on_row 1 }
  }
  if {!$on_row} { return 0 }
  set name [$inst getName]
  foreach cell $occupied($y1) {
    lassign $cell a b other
    if {$a < $x2 && $b > $x1 && $other ne $name} { return 0 }
  }
  foreach macro $macros {
    lassign $macro a b c d
    if {$a < $x2 && $c > $x1 && $b < $y2 && $d > $y1} { return 0 }
  }
  return 1
}

proc ::trk_revb::grow {inst} {
  variable occupied
  set box [$inst getBBox]
  set name [$inst getName]
  set cells {}
  foreach cell $occupied([$box yMin]) {
    if {[lindex $cell 2] eq $name} { set cell [list [$box xMin] [$box xMax] $name] }
    lappend cells $cell
  }
  set occupied([$box yMin]) $cells
}

# Drivers of failing nets take the next drive of their family where it
# fits on the spot. A resize that would push a neighbour is undone, and
# that net is buffered later, so that no start cell moves.
proc ::trk_revb::resize_in_place {} {
  set resized 0
  set crowded {}
  for {set round 1} {$round <= $::trk_eco::rule_rounds} {incr round} {
    set drivers [::trk_eco::rule_drivers]
    set step 0
    set ::trk_eco::skipped [dict create]
    foreach drv $drivers {
      set inst [::trk_eco::driver_inst $drv]
      if {$inst eq ""} continue
      set name [$inst getName]
      if {$name in $crowded} { ::trk_eco::skip "no room"; continue }
      set old [[$inst getMaster] getName]
      set place [list {*}[$inst getLocation] [$inst getOrient]]
      if {[::trk_eco::upsize $inst] eq ""} { ::trk_eco::skip "largest drive"; continue }
      if {![fits $inst] || [list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$old] 0]
        lappend crowded $name
        ::trk_eco::skip "no room"
        continue
      }
      grow $inst
      incr step
    }
    ::trk_eco::log "transition, round $round: [llength $drivers] failing nets, $step drivers resized; left: $::trk_eco::skipped"
    incr resized $step
    if {!$step} break
  }
  ::trk_eco::log "drivers resized in place: $resized, without room: [llength $crowded]"
}

# The source's net whose loads a new net took over, found through new
# buffers up to a net that was routed before
proc ::trk_revb::guide_source {net origin depth} {
  set block [ord::get_db_block]
  foreach iterm [$net getITerms] {
    set term [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
    if {![dict exists $origin $term]} continue
    set source [$block findNet [dict get $origin $term]]
    if {$source ne "NULL" && [llength [$source getGuides]]} { return $source }
  }
  if {$depth >= 4} { return "" }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        return [guide_source [$input getNet] $origin [expr {$depth + 1}]]
      }
    }
  }
  return ""
}

proc ::trk_revb::copy_guides {nets} {
  set origin [dict create]
  foreach {name terms} [array get ::trk_eco::terms] {
    foreach term $terms { dict set origin $term $name }
  }
  set copied 0
  foreach net $nets {
    if {[llength [$net getGuides]]} continue
    set source [guide_source $net $origin 0]
    if {$source eq ""} { error "revb: no global route to copy for [$net getName]" }
    foreach guide [$source getGuides] {
      odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]
    }
    incr copied
  }
  return $copied
}

# Nets past a slew or capacitance limit, the pads' board nets aside
proc ::trk_revb::core_rule_nets {} {
  set count 0
  foreach drv [::trk_eco::rule_drivers] {
    if {![[[::trk_eco::db_inst_of $drv] getMaster] isPad]} { incr count }
  }
  return $count
}

# Logic cells, as revision B's budget counts them
proc ::trk_revb::counted {master} {
  set type [$master getType]
  expr {[string match CORE* $type] && $type ni {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}}
}

# Revision A's cells, name: {master x y orient}. The first round takes them
# from its source and writes them out, and each later round reads the
# copy that came with its source.
proc ::trk_revb::load_start {file} {
  variable start
  array unset start
  if {[file exists $file]} {
    set stream [open $file]
    while {[gets $stream line] >= 0} {
      lassign [split $line " "] name master x y orient
      set start($name) [list $master $x $y $orient]
    }
    close $stream
    return
  }
  set stream [open $file w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![counted [$inst getMaster]]} continue
    set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    set start([$inst getName]) $place
    puts $stream [join [list [$inst getName] {*}$place] " "]
  }
  close $stream
}

# Cells against revision A: {added resized moved removed}, each a list of
# {name detail}
proc ::trk_revb::changes {} {
  variable start
  set added {}
  set resized {}
  set moved {}
  set present {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![counted $master]} continue
    set name [$inst getName]
    dict set present $name 1
    if {![info exists start($name)]} {
      lappend added [list $name [$master getName]]
      continue
    }
    lassign $start($name) was x y orient
    if {$was ne [$master getName]} {
      lappend resized [list $name "$was -> [$master getName]"]
    }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      lappend moved [list $name "from [::trk_eco::um $x] [::trk_eco::um $y] $orient"]
    }
  }
  set removed {}
  foreach name [array names start] {
    if {![dict exists $present $name]} {
      lappend removed [list $name [lindex $start($name) 0]]
    }
  }
  list $added $resized $moved $removed
}

# ============================================================================
# Targets
# ============================================================================

set ::trk_eco::max_transition_ns 0.8
set ::trk_eco::hold_margin_ns    $::env(HOLD_SLACK_MARGIN)
set budget_percent               3.0

::trk_eco::read_extracted slow $::env(TRK_REVB_SPEF_SLOW)
::trk_eco::read_extracted fast $::env(TRK_REVB_SPEF_FAST)
::trk_eco::report_state "source under revision B's constraints"
set setup_before [::trk_eco::worst_slack max]
set hold_before  [::trk_eco::worst_slack min]
set rules_before [::trk_revb::core_rule_nets]

if {$setup_before >= 0 && $hold_before >= 0 && !$rules_before} {
  set stream [open $::env(RESULTS_DIR)/met.rpt w]
  puts $stream "setup_slack_ns $setup_before"
  puts $stream "hold_slack_ns  $hold_before"
  puts $stream "rule_nets      $rules_before"
  close $stream
  ::trk_eco::log "targets met on the source layout: no repair"
  exit
}

# ============================================================================
# Repair
# ============================================================================

set block [ord::get_db_block]
::trk_revb::load_start $::env(RESULTS_DIR)/revb_start.txt
set instances [array size ::trk_revb::start]

::trk_eco::snapshot
remove_fillers
::trk_eco::remove_placement_blockages

# Transition by resizing, then buffers. The limit is tightened by the
# margin meanwhile, since the nets of resized cells are routed again.
# A second pass takes the nets that the first pass's buffers drive, once
# their parasitics are estimated.
set_max_transition [expr {$::trk_eco::max_transition_ns * (1.0 - $::trk_eco::slew_margin / 100.0)}] [current_design]
for {set pass 1} {$pass <= 2} {incr pass} {
  ::trk_revb::index_rows
  ::trk_revb::resize_in_place
  ::trk_eco::buffer_remaining_rules
  ::trk_revb::place_new_cells
  if {![::trk_revb::core_rule_nets]} break
}
set_max_transition $::trk_eco::max_transition_ns [current_design]
::trk_eco::report_state "after transition repair"

# Hold
repair_timing -hold -hold_margin $::trk_eco::hold_margin_ns -verbose
::trk_revb::place_new_cells
::trk_eco::report_state "after hold repair"

set setup_after [::trk_eco::worst_slack max]
set hold_after  [::trk_eco::worst_slack min]
set rules_after [::trk_revb::core_rule_nets]
if {$setup_after < $setup_before} {
  ::trk_eco::log "setup [format %.4f $setup_after] ns is below the source's [format %.4f $setup_before] ns"
}

lassign [::trk_revb::changes] added resized moved removed
set share [expr {100.0 * ([llength $added] + [llength $resized]) / $instances}]
::trk_eco::log "added [llength $added], resized [llength $resized], moved [llength $moved], removed [llength $removed]: [format %.2f $share]% of $instances"
if {$share > $budget_percent || [llength $removed]} {
  error "revb: [format %.2f $share]% of revision A's cells changed and [llength $removed] removed; at most $budget_percent% and none"
}

# ============================================================================
# Routing
# ============================================================================

set touched [::trk_eco::changed_nets]
::trk_eco::log "nets rerouted: [llength $touched]"
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# The source's global routes stand. A fresh global route of every net gave
# some rerouted nets two to three times their wire in the first trial on
# run r12 (net _25099_ from 336 to 942 um), so each touched net keeps its
# own guides, and a new net takes those of the net whose loads it took
# over.
::trk_eco::log "nets given their source net's global route: [::trk_revb::copy_guides $touched]"

set route_args [::trk_eco::route_args]
detailed_route {*}$route_args

# Antennas
# Diodes are placed by the detailed placer, so every cell is held while
# they go in.
source $::env(FASTROUTE_TCL)
set held [::trk_revb::hold_in_place all]
set rounds 0
while {[check_antennas] && $rounds < 4} {
  repair_antennas -allow_congestion
  detailed_route {*}$route_args
  incr rounds
}
::trk_revb::release $held
check_antennas -report_file $::env(REPORTS_DIR)/revb_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

# ============================================================================
# Records
# ============================================================================

lassign [::trk_revb::changes] added resized moved removed
set share [expr {100.0 * ([llength $added] + [llength $resized]) / $instances}]

set stream [open $::env(RESULTS_DIR)/revb_changes.txt w]
foreach kind {added resized moved removed} {
  foreach entry [set $kind] {
    puts $stream [format "%-8s %-60s %s" $kind {*}$entry]
  }
}
close $stream

set stream [open $::env(RESULTS_DIR)/revb.rpt w]
puts $stream [format "%-28s %s" "revision A cells" $instances]
puts $stream [format "%-28s %s" "cells added" [llength $added]]
puts $stream [format "%-28s %s" "cells resized" [llength $resized]]
puts $stream [format "%-28s %.2f%% (at most %s%%)" "added and resized" $share $budget_percent]
puts $stream [format "%-28s %s" "cells moved" [llength $moved]]
puts $stream [format "%-28s %s" "cells removed" [llength $removed]]
puts $stream [format "%-28s %s" "nets rerouted" [llength $touched]]
puts $stream [format "%-28s %d" "antenna rounds" $rounds]
puts $stream [format "%-28s %.4f ns" "setup of the source" $setup_before]
puts $stream [format "%-28s %.4f ns" "setup after repair" $setup_after]
puts $stream [format "%-28s %.4f ns" "hold of the source" $hold_before]
puts $stream [format "%-28s %.4f ns" "hold after repair" $hold_after]
puts $stream [format "%-28s %s" "core nets over, source" $rules_before]
puts $stream [format "%-28s %s" "core nets over, repaired" $rules_after]
close $stream
