# ============================================================================
# revb_ports.tcl : revision B setup held to revision A's
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_5_revb_in.odb

if {![info exists ::env(TRK_REV)] || $::env(TRK_REV) ne "B"} {
  error "revb_ports: TRK_REV must be B in the environment"
}
set mode $::env(TRK_MODE)
if {$mode ni {func shift}} {
  error "revb_ports: TRK_MODE must be func or shift, not '$mode'"
}
set ::clock_tree_built 1
read_sdc $::env(TRK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

source [file join [file dirname [info script]] eco_procs.tcl]

::trk_eco::read_extracted slow $::env(TRK_REVB_SPEF_SLOW)
::trk_eco::read_extracted fast $::env(TRK_REVB_SPEF_FAST)

# ============================================================================
# Goals
# ============================================================================

# Revision A's worst setup slack in this mode at each corner, as revision
# B's sign-off goals give it. The session's timing and sign-off's differ
# by a few picoseconds, so paths within the margin above a goal are
# repaired too.
set margin_ns 0.02
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}

set toml [read [open $::env(TRK_REVB_GOALS)]]
set goals [dict create]
foreach {corner name} $corner_names {
  set figure [expr {$mode eq "func" && $corner eq "slow" ? "setup_slack_ns" : "setup_slack_${mode}_${name}_ns"}]
  if {![regexp "figure = \"$figure\"\\s*\nmin = (\[-0-9.\]+)" $toml -> value]} {
    error "revb_ports: no goal for $figure in $::env(TRK_REVB_GOALS)"
  }
  dict set goals $corner $value
  ::trk_eco::log "goal $figure: $value ns"
}

# Endpoints below their corner's goal and margin, as {corner pin slack}
proc short_ends {goals margin} {
  set short {}
  dict for {corner goal} $goals {
    set limit [expr {$goal + $margin}]
    foreach end [find_timing_paths -path_delay max -corner $corner -slack_max $limit \
                   -group_path_count 100 -endpoint_path_count 1] {
      lappend short [list $corner [get_property $end endpoint] [get_property $end slack]]
    }
  }
  return $short
}

proc worst_path {corner pin} {
  lindex [find_timing_paths -path_delay max -corner $corner -to $pin -group_path_count 1] 0
}

proc end_slack {corner pin} {
  get_property [worst_path $corner $pin] slack
}

# ============================================================================
# Sizing in place
# ============================================================================

# A cell grows from its origin only onto free sites of its own row
proc fits_in_place {inst} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  set on_row 0
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r yMin] == $y1 && [$r xMin] <= $x1 && $x2 <= [$r xMax]} { set on_row 1 }
  }
  if {!$on_row} { return 0 }
  foreach other [$block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] eq "NONE"} continue
    set o [$other getBBox]
    if {[$o xMin] < $x2 && [$o xMax] > $x1 && [$o yMin] < $y2 && [$o yMax] > $y1} { return 0 }
  }
  return 1
}

# Where the grown cell overlaps a neighbour on its row, the neighbour steps
# aside by the overlap onto free sites, and that is undone if it cannot.
# Returns the neighbours moved, as {inst x y}.
proc make_room {inst} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set moved {}
  foreach other [$block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] eq "NONE"} continue
    set o [$other getBBox]
    if {[$o yMin] != [$box yMin] || [$o xMin] >= [$box xMax] || [$o xMax] <= [$box xMin]} continue
    lassign [$other getLocation] x y
    lappend moved [list $other $x $y]
    if {[$o xMin] >= [$box xMin]} {
      $other setLocation [expr {$x + [$box xMax] - [$o xMin]}] $y
    } else {
      $other setLocation [expr {$x - ([$o xMax] - [$box xMin])}] $y
    }
  }
  foreach entry $moved {
    if {![fits_in_place [lindex $entry 0]]} {
      foreach back $moved { [lindex $back 0] setLocation [lindex $back 1] [lindex $back 2] }
      return {}
    }
  }
  return $moved
}

set hold_before  [::trk_eco::worst_slack min]
set setup_before [::trk_eco::worst_slack max]
set short [short_ends $goals $margin_ns]
::trk_eco::log "endpoints within $margin_ns ns of revision A's setup in $mode: [llength $short]"
foreach entry $short {
  ::trk_eco::log "  [lindex $entry 0] [get_full_name [lindex $entry 1]] [format %.4f [lindex $entry 2]] ns"
}

if {![llength $short]} {
  set stream [open $::env(RESULTS_DIR)/met.rpt w]
  puts $stream "mode           $mode"
  puts $stream "setup_slack_ns $setup_before"
  puts $stream "hold_slack_ns  $hold_before"
  close $stream
  ::trk_eco::log "setup at least revision A's in $mode: no repair"
  exit
}

::trk_eco::snapshot
remove_fillers

# Each cell of a short path's data part, from the launching register's
# clock pin on, takes the next drive of its family where that fits in
# place or a neighbour can step aside, and keeps it only if the endpoint
# gains and no hold path fails.
# The clock tree is revision A's and stays.
set resized {}
set moved {}
foreach entry $short {
  lassign $entry corner end slack
  set end_name [get_full_name $end]
  set goal [expr {[dict get $goals $corner] + $margin_ns}]
  set path [worst_path $corner $end]
  set start [get_full_name [get_property $path startpoint]]
  set data 0
  foreach point [get_property $path points] {
    if {[end_slack $corner $end] >= $goal} break
    set pin [get_property $point pin]
    if {!$data} {
      if {[get_full_name $pin] ne $start} continue
      set data 1
    }
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
    set inst [::trk_eco::db_inst_of $pin]
    set master [$inst getMaster]
    if {[$master isPad] || [$master isBlock]} continue
    set old [$master getName]
    set before [end_slack $corner $end]
    set next [::trk_eco::next_drive $old]
    if {$next eq ""} continue
    set cell [$pin instance]
    replace_cell $cell [lindex [get_lib_cells */$next] 0]
    set room {}
    set fits [fits_in_place $inst]
    if {!$fits} {
      set room [make_room $inst]
      set fits [expr {[llength $room] && [fits_in_place $inst]}]
    }
    set after [end_slack $corner $end]
    set hold [::trk_eco::worst_slack min]
    if {!$fits || $after <= $before || $hold < min(0.0, $hold_before)} {
      ::trk_eco::log "[$inst getName]: $next kept out (fits $fits, $end_name [format %.4f $before] to [format %.4f $after] ns, hold [format %.4f $hold] ns)"
      foreach back $room { [lindex $back 0] setLocation [lindex $back 1] [lindex $back 2] }
      replace_cell $cell [lindex [get_lib_cells */$old] 0]
      continue
    }
    foreach entry $room {
      set other [lindex $entry 0]
      lappend moved [list [$other getName] [lindex $entry 1] [lindex $entry 2] {*}[$other getLocation]]
      ::trk_eco::log "[$other getName] moved from [::trk_eco::um [lindex $entry 1]] to [::trk_eco::um [lindex [$other getLocation] 0]] um to make room"
    }
    lappend resized [list [$inst getName] $old [[$inst getMaster] getName]]
    ::trk_eco::log "[$inst getName]: $old to [[$inst getMaster] getName], $end_name at $corner [format %.4f $before] to [format %.4f [end_slack $corner $end]] ns"
  }
}

set hold_after  [::trk_eco::worst_slack min]
set setup_after [::trk_eco::worst_slack max]
set left [short_ends $goals 0.0]
::trk_eco::log "resized [llength $resized]; endpoints still below revision A's setup: [llength $left]"
if {![llength $resized]} {
  error "revb_ports: no cell on the short paths could be sized up in place"
}

# ============================================================================
# Routing
# ============================================================================

# A resized cell keeps its nets and its place, so only the wires to its
# pins are routed again, on the nets' own global routes.
set touched [::trk_eco::changed_nets]
::trk_eco::log "nets rerouted: [llength $touched]"
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set route_args [::trk_eco::route_args]
detailed_route {*}$route_args

source $::env(FASTROUTE_TCL)
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set rounds 0
while {[check_antennas] && $rounds < 4} {
  repair_antennas -allow_congestion
  detailed_route {*}$route_args
  incr rounds
}
foreach inst $held { $inst setPlacementStatus PLACED }
check_antennas -report_file $::env(REPORTS_DIR)/revb_ports_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

# ============================================================================
# Records
# ============================================================================

set stream [open $::env(RESULTS_DIR)/revb_ports.rpt w]
puts $stream [format "%-28s %s" "mode" $mode]
foreach entry $short {
  lassign $entry corner end slack
  puts $stream [format "%-28s %s %s %.4f ns" "short endpoint" $corner [get_full_name $end] $slack]
}
foreach entry $resized {
  puts $stream [format "%-28s %s %s to %s" "resized" {*}$entry]
}
foreach entry $moved {
  lassign $entry name x1 y1 x2 y2
  puts $stream [format "%-28s %s from %s %s to %s %s um" "moved to make room" $name \
    [::trk_eco::um $x1] [::trk_eco::um $y1] [::trk_eco::um $x2] [::trk_eco::um $y2]]
}
puts $stream [format "%-28s %s" "still below the goals" [llength $left]]
puts $stream [format "%-28s %s" "nets rerouted" [llength $touched]]
puts $stream [format "%-28s %d" "antenna rounds" $rounds]
puts $stream [format "%-28s %.4f ns" "setup before" $setup_before]
puts $stream [format "%-28s %.4f ns" "setup after" $setup_after]
puts $stream [format "%-28s %.4f ns" "hold before" $hold_before]
puts $stream [format "%-28s %.4f ns" "hold after" $hold_after]
close $stream
