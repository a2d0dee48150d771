# ============================================================================
# check_holdbuf.tcl : hold-buffer area against standard-cell area
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# openroad passes no arguments to a script, so settings come from the
# environment.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set project_dir [file dirname [file dirname [file normalize [info script]]]]
set odb_file    [file normalize [setting HOLDBUF_ODB $project_dir/build/trk/results/ihp-sg13g2/trk/base/6_final.odb]]
set limit       [setting HOLDBUF_LIMIT 10.0]

# The resizer names every buffer that hold repair inserts hold<n>.
set hold_pattern   {^hold[0-9]+$}
set buffer_pattern {^sg13g2_(buf|dlygate4sd[0-9]|dlyb)_[0-9]+$}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

if {![file readable $odb_file]} {
  puts "FAIL  check_holdbuf: cannot read $odb_file"
  exit 1
}

# Hold repair runs with the clock tree (stage 4) and after global routing.
if {![regexp {^([4-6])_} [file tail $odb_file]]} {
  puts "FAIL  check_holdbuf: [file tail $odb_file] is not a database from the clock tree onwards"
  exit 1
}

read_db $odb_file
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

# Standard cells leave out fill, decap and antenna cells.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set strangers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp $hold_pattern [$inst getName]]} {
    if {![regexp $buffer_pattern [$master getName]]} {
      lappend strangers "[$inst getName] ([$master getName])"
    }
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}

if {$cell_area <= 0} {
  puts "FAIL  check_holdbuf: no standard cells in [file tail $odb_file]"
  exit 1
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set share [expr {100.0 * $hold_area / $cell_area}]
set failures {}
if {$share >= $limit} {
  lappend failures "hold buffers take $limit% or more of the cell area"
}
if {[llength $strangers]} {
  lappend failures "[llength $strangers] hold cells are no buffer, first: [lindex $strangers 0]"
}
if {$hold_count == 0} {
  lappend failures "no instance named hold<n>, so hold repair left no trace to count"
}

puts [format "%-4s  hold buffers  %.2f%% = %.1f of %.1f um2 standard-cell area, limit %s%%; %d instances named hold<n>" \
  [expr {[llength $failures] ? "FAIL" : "PASS"}] $share $hold_area $cell_area $limit $hold_count]

if {[llength $failures]} {
  puts "check_holdbuf: [join $failures {; }] in [file tail $odb_file]"
  exit 1
}
exit 0
