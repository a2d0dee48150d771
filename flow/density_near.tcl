# ============================================================================
# density_near.tcl : cell density at SRAM pin edges and crossing FIFOs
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
set odb_file    [file normalize [setting DENSITY_ODB $project_dir/build/trk/results/ihp-sg13g2/trk/base/3_place.odb]]
set cap         [setting DENSITY_CAP ""]
set strip       [setting DENSITY_STRIP 100.0]
set margin      [setting DENSITY_FIFO_MARGIN 50.0]
set regions     [setting DENSITY_REGIONS {}]
set columns     [setting DENSITY_COLUMNS {}]
set fifos       [setting DENSITY_FIFOS {
  samp_fifo   u_core.u_samp_capture.u_fifo
  lnk_rx_fifo u_core.u_lnk_if.u_rx_fifo
  lnk_tx_fifo u_core.u_lnk_if.u_tx_fifo}]

set problem ""
if {![string is double -strict $cap] || $cap <= 0 || $cap > 1} {
  set problem "DENSITY_CAP must be a fraction above 0 and at most 1, not '$cap'"
} elseif {[llength $regions] % 3 || [llength $fifos] % 2 || [llength $columns] ni {0 2}} {
  set problem "DENSITY_REGIONS takes name y_min y_max triples, DENSITY_FIFOS name and prefix pairs, DENSITY_COLUMNS two x values"
} elseif {![file readable $odb_file]} {
  set problem "cannot read $odb_file"
}
if {$problem ne ""} {
  puts "FAIL  density_near: $problem"
  exit 1
}

read_db $odb_file
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Boxes
# ----------------------------------------------------------------------------

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# An empty overlap comes back inverted and has no area.
proc clip {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

proc area {box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x1 > $x0 && $y1 > $y0 ? double($x1 - $x0) * ($y1 - $y0) / $::dbu / $::dbu : 0.0}]
}

proc bounds {boxes} {
  return [lmap index {0 1 2 3} op {min min max max} {tcl::mathfunc::$op {*}[lmap box $boxes {lindex $box $index}]}]
}

# ----------------------------------------------------------------------------
# Rows, macros and cells
# ----------------------------------------------------------------------------

set core_box [corners [$block getCoreArea]]
set rows [lmap row [$block getRows] {corners [$row getBBox]}]

# Synthesis keeps the hierarchy, with escaped brackets, only in the names of
# registers and named wires (u_core.engine\[2\].u_engine.x), and calls every
# other cell _<n>_. The SRAM clock branch that the flow adds after the tree
# counts with the clock tree.
set macros {}
set cells  {}
set cell_boxes {}
set pending {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  set box($inst) [corners [$inst getBBox]]
  if {$type eq "BLOCK"} {
    lappend macros $inst
  } elseif {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP} && [$inst isPlaced]} {
    lappend cells $inst
    lappend cell_boxes {*}$box($inst)
    set name [string map {\\ {}} [$inst getName]]
    foreach {label prefix} $fifos {
      if {[string first $prefix. $name] == 0} {
        lappend members($label) $box($inst)
      }
    }
    set named($inst) [regexp {^u_core\.([^.]+)\.} $name -> unit($inst)]
    if {[regexp {^(clkbuf|clkload|delaybuf|sram_clock)} $name]} {
      set unit($inst) "clock tree"
    } elseif {!$named($inst)} {
      set unit($inst) ""
      lappend pending $inst
    }
  }
}
set macros [lmap name [lsort -dictionary [lmap macro $macros {$macro getName}]] {$block findInst $name}]
if {![llength $rows] || ![llength $cells]} {
  puts "FAIL  density_near: [llength $rows] rows and [llength $cells] placed cells in [file tail $odb_file]"
  exit 1
}

# Unnamed cells take the unit that most of their named nets and neighbours
# have, in passes outward from the registers. Nets of more than 20 pins are
# left out, so that resets and enables do not decide.
for {set pass 0} {$pass < 8 && [llength $pending]} {incr pass} {
  set found {}
  set left {}
  foreach inst $pending {
    set votes {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      } elseif {[regexp {^u_core\.([^.]+)\.} [string map {\\ {}} [$net getName]] -> owner]} {
        dict incr votes $owner 2
      } elseif {[llength [set pins [$net getITerms]]] <= 20} {
        foreach pin $pins {
          set other [$pin getInst]
          if {[info exists unit($other)] && $unit($other) ni {"" "clock tree"}} {
            dict incr votes $unit($other)
          }
        }
      }
    }
    if {[dict size $votes]} {
      lappend found $inst [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
    } else {
      lappend left $inst
    }
  }
  array set unit $found
  set pending $left
}
foreach inst $pending {
  set unit($inst) other
}

# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------

set windows  0
set failures 0

proc report {result label text} {
  incr ::windows
  incr ::failures [expr {$result eq "FAIL"}]
  puts [format "%-4s  %-12s %s" $result $label $text]
}

# Cells count with their share inside the window, since global placement
# lets them straddle its edges and the SRAMs.
proc judge {label window} {
  global cell_boxes rows macros box cap
  set window [clip $window $::core_box]
  lassign $window left bottom right top
  set used 0.0
  foreach {x0 y0 x1 y1} $cell_boxes {
    if {$x1 > $left && $x0 < $right && $y1 > $bottom && $y0 < $top} {
      set used [expr {$used + [area [clip [list $x0 $y0 $x1 $y1] $window]]}]
    }
  }
  set free 0.0
  foreach row $rows {
    set inside [clip $row $window]
    set free [expr {$free + [area $inside] - [tcl::mathop::+ 0.0 {*}[lmap macro $macros {area [clip $inside $box($macro)]}]]}]
  }
  set density [expr {$free > 0 ? $used / $free : 1.0}]
  report [expr {$free > 0 && $density <= $cap ? "PASS" : "FAIL"}] $label \
    [format "(%7.1f %7.1f) (%7.1f %7.1f) um  cells %9.1f um2  free %9.1f um2  density %.3f  cap %.3f" \
      {*}[lmap value $window {expr {double($value) / $::dbu}}] $used $free $density $cap]
}

puts "density_near: [file tail $odb_file], [llength $cells] cells, [llength $macros] macros, [llength $rows] rows"

# The strip lies outside whichever edge holds the A_DOUT pins once the
# macro is oriented.
set reach [expr {round($strip * $dbu)}]
foreach macro $macros {
  set label [expr {[regexp {bank\D*(\d+)} [$macro getName] -> number] ? "bank$number" : "loop"}]
  set pins [lmap iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
    corners [$iterm getBBox]
  }]
  if {![llength $pins]} {
    report FAIL $label "no A_DOUT pins on [$macro getName]"
    continue
  }
  lassign $box($macro) x0 y0 x1 y1
  lassign [bounds $pins] px0 py0 px1 py1
  set edge [lindex [lsort -integer -stride 2 -index 1 [list \
    south [expr {$py0 - $y0}] north [expr {$y1 - $py1}] west [expr {$px0 - $x0}] east [expr {$x1 - $px1}]]] 0]
  judge "$label $edge" [dict get [list \
    south [list $x0 [expr {$y0 - $reach}] $x1 $y0] \
    north [list $x0 $y1 $x1 [expr {$y1 + $reach}]] \
    west  [list [expr {$x0 - $reach}] $y0 $x0 $y1] \
    east  [list $x1 $y0 [expr {$x1 + $reach}] $y1]] $edge]
}

set grow [expr {round($margin * $dbu)}]
foreach {label prefix} $fifos {
  if {![info exists members($label)]} {
    report FAIL $label "no cell named $prefix.*"
    continue
  }
  judge $label [lmap value [bounds $members($label)] sign {-1 -1 1 1} {expr {$value + $sign * $grow}}]
}

judge core $core_box

# ----------------------------------------------------------------------------
# Cell area by unit
# ----------------------------------------------------------------------------

# A cell belongs to the region and the column that hold its centre. Named is
# the area of cells whose own name carries the unit.
set headings [concat named total [lmap {name low high} $regions {set name}] \
  [expr {[llength $regions] ? "rest" : ""}] [expr {[llength $columns] ? "west spine east" : ""}]]
foreach inst $cells {
  lassign $box($inst) x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0 / $dbu}]
  set y [expr {($y0 + $y1) / 2.0 / $dbu}]
  set parts [expr {$named($inst) ? "total named" : "total"}]
  if {[llength $regions]} {
    lappend parts rest
  }
  foreach {name low high} $regions {
    if {$y >= $low && $y < $high} {
      lset parts end $name
    }
  }
  if {[llength $columns]} {
    lappend parts [expr {$x < [lindex $columns 0] ? "west" : $x < [lindex $columns 1] ? "spine" : "east"}]
  }
  incr count($unit($inst))
  foreach part $parts {
    incr sum($unit($inst),$part) [expr {($x1 - $x0) * ($y1 - $y0)}]
  }
}

puts [format "%-16s %7s%s" unit cells [join [lmap heading $headings {format " %10s" $heading}] ""]]
foreach name [lsort -dictionary [array names count]] {
  puts [format "%-16s %7d%s" $name $count($name) [join [lmap heading $headings {
    format " %10.0f" [expr {[info exists sum($name,$heading)] ? double($sum($name,$heading)) / $dbu / $dbu : 0}]}] ""]]
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if {$failures} {
  puts "FAIL  density_near: $failures of $windows windows failed on [file tail $odb_file]"
  exit 1
}
puts "PASS  density_near: all $windows windows at or below $cap on [file tail $odb_file]"
exit 0
