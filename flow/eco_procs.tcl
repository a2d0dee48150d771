# ============================================================================
# eco_procs.tcl : procedures of the repair stage on the routed database
# ============================================================================
#
# Sourced by flow/eco.tcl (revision A's repair rounds) and flow/revb.tcl
# (revision B) once the design is loaded.

namespace eval ::trk_eco {

variable block [ord::get_db_block]
variable tech  [ord::get_db_tech]

# Margins, from run r04's gap between the flow's estimate and extraction
variable read_slack_ns   0.0   ;# read paths below this are pulled in
variable read_reach_um   1e9   ;# and those whose first gate is further
variable far_sink_um     150.0 ;# clock sinks beyond this get a buffer
variable group_um        120.0 ;# far sinks within this share one
variable clock_buffer    sg13g2_buf_8
variable setup_moves     "sizeup,swap"
variable max_transition_ns [expr {[info exists ::env(TRK_REV)] && $::env(TRK_REV) eq "B" ? 0.8 : 1.2}] ;# the SDC's limit
variable slew_margin     10    ;# percent, below the SDC's limit
variable setup_margin_ns 0.05
variable hold_margin_ns  0.05

proc um {dbu} { format %.2f [ord::dbu_to_microns $dbu] }
proc log {args} { puts "\[ECO\] [join $args]" }

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

proc read_extracted {corner spef} {
  if {![file readable $spef]} { error "ECO: no SPEF for corner $corner: $spef" }
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}

# ----------------------------------------------------------------------------
# Snapshots: which cells are new, moved or resized, and which nets changed
# ----------------------------------------------------------------------------

variable places
variable terms

proc snapshot {} {
  variable block
  variable places
  variable terms
  array unset places
  array unset terms
  foreach inst [$block getInsts] {
    set places([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set terms([$net getName]) [net_terms $net]
  }
}

proc net_terms {net} {
  lsort [lmap it [$net getITerms] { string cat [[$it getInst] getName] / [[$it getMTerm] getName] }]
}

proc inst_changed {inst} {
  variable places
  set name [$inst getName]
  if {![info exists places($name)]} { return 1 }
  expr {$places($name) ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]}
}

# Nets whose routing no longer fits: a pin was added, removed, moved or
# resized since the snapshot.
proc changed_nets {} {
  variable block
  variable terms
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![info exists terms($name)] || $terms($name) ne [net_terms $net]} {
      lappend nets $net
      continue
    }
    foreach it [$net getITerms] {
      if {[inst_changed [$it getInst]]} { lappend nets $net; break }
    }
  }
  return $nets
}

# Legalizes new, moved and resized cells; every other placed cell is locked
# meanwhile, so that it keeps its place and its routing.
proc legalize {} {
  variable block
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![inst_changed $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

# ----------------------------------------------------------------------------
# Read paths: capture logic to the SRAM pin
# ----------------------------------------------------------------------------

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A point 12 um off the macro edge that the pin lies on, in the band it
# faces. At 6 um the cells sat in the global router's gcells that straddle
# the macro edge, whose capacity is partly taken, and run r05's first
# attempt overflowed there.
proc beside_pin {iterm} {
  set box [[$iterm getInst] getBBox]
  lassign [pin_centre $iterm] x y
  set off [ord::microns_to_dbu 12.0]
  if {abs($y - [$box yMin]) < abs($y - [$box yMax])} {
    set y [expr {[$box yMin] - $off}]
  } else {
    set y [expr {[$box yMax] + $off}]
  }
  list $x $y
}

variable pulled_cells {}

# Distance in um from a point to the first cell after the pin that is not
# a buffer
proc first_gate_distance {end pin x y} {
  set after 0
  foreach point [get_property $end points] {
    set p [get_property $point pin]
    if {$p eq $pin} { set after 1; continue }
    if {!$after || [get_property $p direction] ne "input"} continue
    set inst [sta::sta_to_db_inst [$p instance]]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] ix iy
    return [expr {(abs($ix - $x) + abs($iy - $y)) / 1000.0}]
  }
  return 0.0
}

# The strip between bank 7 and the loop SRAM carries a partial placement
# blockage (flow/macros.tcl) that the global placer reads as a density cap.
# The detailed placer reads it as a hard blockage: in run r04 the strip
# held no cell, not even a filler, and bank 7's capture logic went south
# of the loop SRAM. The stage removes the blockages before it legalizes.
proc remove_placement_blockages {} {
  variable block
  set count 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    log "placement blockage removed: [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]], max density [$blockage getMaxDensity]%"
    odb::dbBlockage_destroy $blockage
    incr count
  }
  return $count
}

proc pull_read_paths {} {
  variable block
  variable read_slack_ns
  variable read_reach_um
  variable pulled_cells
  set buffers {}
  set pulled 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins -quiet [$macro getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} continue
      set ends [find_timing_paths -through $pin -path_delay max -group_path_count 1]
      if {![llength $ends]} continue
      set end [lindex $ends 0]
      lassign [beside_pin $iterm] x y
      if {[get_property $end slack] >= $read_slack_ns && [first_gate_distance $end $pin $x $y] <= $read_reach_um} continue
      set after 0
      foreach point [get_property $end points] {
        set p [get_property $point pin]
        if {$p eq $pin} { set after 1; continue }
        if {!$after} continue
        set inst [sta::sta_to_db_inst [$p instance]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        if {[$inst getPlacementStatus] ni {PLACED}} continue
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] && [get_property $p direction] eq "input"} {
          if {[$inst getName] ni $buffers} { lappend buffers [$inst getName] }
        } elseif {[get_property $p direction] eq "input"} {
          $inst setLocation $x $y
          lappend pulled_cells [list $inst $x $y]
        }
      }
      incr pulled
    }
  }
  log "read paths pulled to their SRAM pins: $pulled; buffers removed from them: [llength $buffers]"
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
  }
  return $pulled
}

# ----------------------------------------------------------------------------
# Far clock sinks
# ----------------------------------------------------------------------------

# Register and clock-gate clock pins of a clock net, with their driver's
# pin: {driver {iterm x y} ...}. Only core cells count: not the bond and
# I/O pads, nor the SRAMs, whose clock branch is drawn on purpose
# (cts_post.tcl), nor the tree's buffers and antenna diodes.
proc clock_sinks {net} {
  set driver ""
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} { set driver $it }
  }
  if {$driver eq ""} { return {} }
  set sinks {}
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} continue
    set master [[$it getInst] getMaster]
    if {![$master isCore] || [regexp {^sg13g2_(buf|inv|antenna)} [$master getName]]} continue
    lappend sinks [list $it {*}[pin_centre $it]]
  }
  list $driver $sinks
}

# Greedy groups of a clock net's sinks, each on a new buffer at its centre.
# A group takes the sinks within group_um of its first one, nearest first,
# up to Liberty's fanout limit of 8. Buffers and nets are named PREFIXbuf_N
# and PREFIXnet_N; returns the number of buffers.
proc buffer_clock_sinks {net sinks prefix} {
  variable group_um
  variable clock_buffer
  variable buffer_count
  set reach [ord::microns_to_dbu $group_um]
  set added 0
  while {[llength $sinks]} {
    lassign [lindex $sinks 0] first fx fy
    set group {}
    set rest {}
    set near {}
    foreach entry $sinks {
      lassign $entry it x y
      lappend near [list [expr {abs($x - $fx) + abs($y - $fy)}] $entry]
    }
    foreach pair [lsort -integer -index 0 $near] {
      lassign $pair distance entry
      if {$distance <= $reach && [llength $group] < 8} { lappend group $entry } else { lappend rest $entry }
    }
    set sinks $rest
    set sx 0; set sy 0; set loads {}
    foreach entry $group {
      lassign $entry it x y
      incr sx $x; incr sy $y
      lappend loads [get_pins [[$it getInst] getName]/[[$it getMTerm] getName]]
    }
    set n [llength $group]
    set cx [ord::dbu_to_microns [expr {$sx / $n}]]
    set cy [ord::dbu_to_microns [expr {$sy / $n}]]
    incr buffer_count($prefix)
    set number $buffer_count($prefix)
    insert_buffer -buffer_cell $clock_buffer -net [get_nets [$net getName]] -load_pins $loads \
      -location [list $cx $cy] -buffer_name ${prefix}buf_$number -net_name ${prefix}net_$number
    # The buffer's output net is the one its loads are on now.
    [[lindex $group 0 0] getNet] setSigType CLOCK
    incr added
  }
  return $added
}

variable buffer_count
array set buffer_count {}

proc far_clock_sinks {} {
  variable block
  variable far_sink_um
  set limit [ord::microns_to_dbu $far_sink_um]
  set added 0
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lassign [clock_sinks $net] driver sinks
    if {$driver eq ""} continue
    lassign [pin_centre $driver] dx dy
    set far {}
    foreach entry $sinks {
      lassign $entry it x y
      if {abs($x - $dx) + abs($y - $dy) > $limit} { lappend far $entry }
    }
    incr added [buffer_clock_sinks $net $far eco_clk]
    incr count [llength $far]
  }
  log "clock buffers for far sinks: $added, sinks moved onto them: $count"
}

# ----------------------------------------------------------------------------
# Clock pins past sign-off's slew limit
# ----------------------------------------------------------------------------
#
# The tree builder can hang a register on a trunk net whose wire runs on to
# leaf buffers hundreds of um away; such a pin can break sign-off's
# clock-pin limit (150 ps at the typical corner) well within far_sink_um
# (run r20-signoff: 202 ps, 85 um from its buffer). The stage times the
# slow and fast corners only, so it holds the pins to that figure at the
# slow corner, whose slews are the longer.
variable clock_pin_slew_ns 0.15

# {net {iterm x y} ...} for each clock net with sinks past the limit
proc slow_clock_pins {} {
  variable block
  variable clock_pin_slew_ns
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lassign [clock_sinks $net] driver sinks
    set slow {}
    foreach entry $sinks {
      set it [lindex $entry 0]
      set pin [get_pins [[$it getInst] getName]/[[$it getMTerm] getName]]
      if {[get_property $pin slew_max] > $clock_pin_slew_ns} { lappend slow $entry }
    }
    if {[llength $slow]} { lappend found $net $slow }
  }
  return $found
}

proc slow_clock_sinks {} {
  variable clock_pin_slew_ns
  set added 0
  set count 0
  foreach {net sinks} [slow_clock_pins] {
    foreach entry $sinks {
      set it [lindex $entry 0]
      set pin [get_pins [[$it getInst] getName]/[[$it getMTerm] getName]]
      log "clock pin [get_full_name $pin] at [format %.4f [get_property $pin slew_max]] ns on [$net getName]"
    }
    incr added [buffer_clock_sinks $net $sinks eco_clkpin]
    incr count [llength $sinks]
  }
  log "clock buffers for clock pins past $clock_pin_slew_ns ns: $added, sinks moved onto them: $count"
}

# ----------------------------------------------------------------------------
# Design rules by resizing
# ----------------------------------------------------------------------------
#
# The flow's repair_design chose drivers on its wire estimate, which reads
# long nets low (run r06: nets of 50 to 100 fF a quarter higher extracted,
# a tenth of them twice). Here the drivers of the nets that break a slew or
# capacitance limit on the extracted parasitics take the next drive of
# their family, a step a round: the nets keep their pins and so their
# extraction. Clock nets are the tree's and stay as they are.

variable rule_rounds 6

proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return "" }
  foreach p [get_pins -quiet -of_objects $net] {
    if {[get_property $p direction] eq "output"} { return $p }
  }
  return ""
}

# Driver pins of the nets that break a slew or capacitance limit at any
# corner, from the timer's own report. A line of the report that names no
# pin stops the stage.
proc rule_drivers {} {
  set file [file join $::env(REPORTS_DIR) 5_4_eco_rules.rpt]
  report_check_types -max_slew -max_capacitance -violators -digits 3 > $file
  set drivers [dict create]
  set f [open $file]
  while {[gets $f line] >= 0} {
    if {![string match "*(VIOLATED)*" $line]} continue
    set name [lindex $line 0]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      if {[get_ports -quiet $name] ne ""} continue
      close $f
      error "ECO: violator without a pin: $line"
    }
    set drv [driver_of $pin]
    if {$drv eq ""} continue
    dict set drivers [get_full_name $drv] $drv
  }
  close $f
  return [dict values $drivers]
}

proc dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# The next drive of a cell's family (sg13g2_buf_2 after sg13g2_buf_1), or ""
proc next_drive {master_name} {
  variable tech
  if {![regexp {^(.+)_([0-9]+)$} $master_name -> family drive]} { return "" }
  set best ""
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach m [$lib getMasters] {
      set name [$m getName]
      if {![regexp {^(.+)_([0-9]+)$} $name -> f d] || $f ne $family} continue
      if {$d <= $drive || [dont_use $name]} continue
      if {$best eq "" || $d < $best_drive} { set best $name; set best_drive $d }
    }
  }
  return $best
}

# Takes the next drive of the cell's family; returns the new master, or ""
# at the family's largest drive
proc upsize {inst} {
  set next [next_drive [[$inst getMaster] getName]]
  if {$next ne ""} {
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$next] 0]
  }
  return $next
}

# The database instance of a timer pin. Instance names hold escaped
# brackets in the database, so the lookup goes through the timer's own
# mapping, not by name (by name, run r09's first pass missed every SRAM
# and every register whose name has an index).
proc db_inst_of {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst eq "NULL" || $inst eq ""} { error "ECO: no database instance for [get_full_name $pin]" }
  return $inst
}

variable skipped

proc skip {reason} {
  variable skipped
  dict incr skipped $reason
}

# The cell that drives a failing net, if resizing may change it
proc driver_inst {drv} {
  set inst [db_inst_of $drv]
  set master [$inst getMaster]
  if {[$master isPad]} { skip "pad"; return "" }
  if {[$master isBlock]} { skip "SRAM"; return "" }
  set iterm [$inst findITerm [get_property $drv lib_pin_name]]
  if {$iterm eq "NULL"} { error "ECO: no terminal [get_property $drv lib_pin_name] on [$inst getName]" }
  if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { skip "clock net"; return "" }
  return $inst
}

proc resize_for_rules {} {
  variable skipped
  set resized 0
  for {set round 1} {$round <= $::trk_eco::rule_rounds} {incr round} {
    set drivers [rule_drivers]
    set step 0
    set skipped [dict create]
    foreach drv $drivers {
      set inst [driver_inst $drv]
      if {$inst eq ""} continue
      if {[upsize $inst] eq ""} { skip "largest drive"; continue }
      incr step
    }
    log "design rules, round $round: [llength $drivers] failing nets, $step drivers resized; left: $skipped"
    incr resized $step
    if {!$step} break
  }
  log "drivers resized for design rules: $resized"
}

# Buffers on setup paths under the margin that drive long nets take the
# next drive, a step a pass. The timer's setup repair sized no buffer on
# the loop unit's paths in runs r10 and r11, whose long nets sit on
# sg13g2_buf_1 and _2 placement buffers (302 and 242 fF on the worst path
# of r11). Resizing keeps the nets and their extraction.
variable path_buffer_min_ff 40.0
variable path_buffer_passes 4

proc upsize_path_buffers {margin} {
  variable path_buffer_min_ff
  variable path_buffer_passes
  set scene [sta::cmd_scene]
  set total 0
  for {set pass 1} {$pass <= $path_buffer_passes} {incr pass} {
    set sized [dict create]
    set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]
    foreach end $ends {
      foreach point [get_property $end points] {
        set p [get_property $point pin]
        if {[$p is_top_level_port] || [get_property $p direction] ne "output"} continue
        set inst [db_inst_of $p]
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_buf_[0-9]+$} $master]} continue
        set name [$inst getName]
        if {[dict exists $sized $name]} continue
        set net [get_nets -of_objects $p]
        if {[$net capacitance $scene max] < $path_buffer_min_ff * 1e-15} continue
        set next [upsize $inst]
        if {$next eq ""} continue
        dict set sized $name $next
      }
    }
    log "path buffers, pass $pass: [llength $ends] paths under $margin ns, [dict size $sized] buffers resized"
    incr total [dict size $sized]
    if {![dict size $sized]} break
  }
  log "path buffers resized: $total"
}

# Nets that still fail get a buffer beside their driver (or 12 um off an
# SRAM's edge in front of its pin) that takes all their loads.
variable rule_buffer sg13g2_buf_8

proc buffer_remaining_rules {} {
  variable block
  variable rule_buffer
  set added 0
  foreach drv [rule_drivers] {
    set inst [db_inst_of $drv]
    if {[[$inst getMaster] isPad]} continue
    set iterm [$inst findITerm [get_property $drv lib_pin_name]]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
      log "not buffered: [get_full_name $drv] (clock net or port)"
      continue
    }
    set loads {}
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} continue
      lappend loads [get_pins [[$it getInst] getName]/[[$it getMTerm] getName]]
    }
    if {![llength $loads]} continue
    if {[[$inst getMaster] isBlock]} {
      lassign [beside_pin $iterm] x y
    } else {
      lassign [pin_centre $iterm] x y
    }
    incr added
    insert_buffer -buffer_cell $rule_buffer -net [get_nets [$net getName]] -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_drvbuf_$added -net_name eco_drvnet_$added
  }
  log "buffers for nets past the largest drive: $added"
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

proc route_args {} {
  set args ""
  append_env_var args dbProcessNode -db_process_node 1
  append_env_var args OR_SEED -or_seed 1
  append_env_var args OR_K -or_k 1
  append_env_var args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  concat [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1 -drc_report_iter_step 5] $args
}

# Worst slack over every path group and corner
proc worst_slack {delay} {
  set worst 1e9
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1] {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  return $worst
}

# Setup and hold met at every corner, no core pin past a slew or
# capacitance limit, and no clock pin past clock_pin_slew_ns. The bond
# pads' slew into the board load is not the core's and does not count.
# Writes the figures to met.rpt when met.
proc targets_met {} {
  set setup [worst_slack max]
  set hold [worst_slack min]
  set rules 0
  foreach drv [rule_drivers] {
    if {![[[db_inst_of $drv] getMaster] isPad]} { incr rules }
  }
  set clock_pins 0
  foreach {net sinks} [slow_clock_pins] { incr clock_pins [llength $sinks] }
  log "targets: setup [format %.4f $setup] ns, hold [format %.4f $hold] ns, core nets past a slew or capacitance limit: $rules, clock pins past $::trk_eco::clock_pin_slew_ns ns: $clock_pins"
  if {$setup < 0 || $hold < 0 || $rules || $clock_pins} { return 0 }
  set f [open $::env(RESULTS_DIR)/met.rpt w]
  puts $f "setup_slack_ns $setup"
  puts $f "hold_slack_ns  $hold"
  puts $f "rule_nets      $rules"
  puts $f "clock_pins     $clock_pins"
  close $f
  return 1
}

proc report_state {title} {
  log "---- $title"
  report_worst_slack -max -digits 4
  report_tns -max -digits 4
  report_worst_slack -min -digits 4
  report_tns -min -digits 4
  log "max slew violations: [sta::max_slew_violation_count], max capacitance violations: [sta::max_capacitance_violation_count]"
}

}
