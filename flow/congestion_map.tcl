# ============================================================================
# congestion_map.tcl : global-routing demand and free tracks per gcell
# ============================================================================

proc fail {message} {
  puts "FAIL  congestion_map: $message"
  exit 1
}

set flow_dir [file dirname [file normalize [info script]]]
foreach name {CONGESTION_ODB CONGESTION_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file readable $::env(CONGESTION_ODB)]} {
  fail "cannot read $::env(CONGESTION_ODB)"
}

# Routing settings from the flow's configuration, a later file overriding
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 30 -congestion_report_iter_step 5 -verbose"
set config_files [expr {[info exists ::env(CONGESTION_CONFIG)] ? $::env(CONGESTION_CONFIG) : "$flow_dir/config.mk"}]
foreach file $config_files {
  if {[catch {open $file} stream]} {
    fail "cannot read $file"
  }
  foreach {- key value} [regexp -all -inline -line {^export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$} [read $stream]] {
    if {$key in {MIN_ROUTING_LAYER MAX_ROUTING_LAYER FASTROUTE_TCL GLOBAL_ROUTE_ARGS}} {
      set ::env($key) [string map [list {$(PROJECT_DIR)} [file dirname $flow_dir]] $value]
    }
  }
  close $stream
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

if {[catch {read_db $::env(CONGESTION_ODB)} message]} {
  fail "cannot read $::env(CONGESTION_ODB): $message"
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
source $flow_dir/grt_pre.tcl

# The database keeps its guides, but the usage stored with its gcell grid
# counts blocked tracks as used, so the design is routed again. The access
# points of the flow's pin_access are kept in the database.
if {[catch {global_route -allow_congestion {*}$::env(GLOBAL_ROUTE_ARGS)} message]} {
  fail "global routing of [file tail $::env(CONGESTION_ODB)] stopped: $message"
}

set low  [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set high [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] >= $low && [$layer getRoutingLevel] <= $high} {
    lappend layers $layer
  }
}

proc read_grid {layer} {
  set grid [$::block getGCellGrid]
  if {$grid eq "NULL"} {
    fail "no gcell grid after global routing"
  }
  set capacity {}
  set usage {}
  set rows [llength [$grid getGridY]]
  for {set x 0} {$x < [llength [$grid getGridX]]} {incr x} {
    for {set y 0} {$y < $rows} {incr y} {
      lappend capacity [expr {int([$grid getCapacity $layer $x $y])}]
      lappend usage [expr {int([$grid getUsage $layer $x $y])}]
    }
  }
  return [list $capacity $usage]
}

foreach layer $layers {
  set routed($layer) [read_grid $layer]
}

# With every net skipped, the usage left is the blockage alone. Along the
# SRAM edges the full route counts a few blocked tracks fewer than this
# one, so the demand there comes out slightly low and is clipped at zero.
suppress_message GRT 280
grt::set_skip_large_fanout 0
global_route -allow_congestion

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set micron [$block getDbUnitsPerMicron]
proc microns {values} {
  lmap value $values {expr {double($value) / $::micron}}
}
proc box {box} {
  microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set grid   [$block getGCellGrid]
set stream [open $::env(CONGESTION_TABLE) w]
puts $stream "die [box [$block getDieArea]]\ncore [box [$block getCoreArea]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $stream "sram [box [$inst getBBox]]"
  }
}
puts $stream "gridx [microns [$grid getGridX]]\ngridy [microns [$grid getGridY]]"

set free_tracks 0
foreach layer $layers {
  lassign $routed($layer) capacity usage
  set blockage [lindex [read_grid $layer] 1]
  set free   [lmap total $capacity used $blockage {expr {max(0, $total - $used)}}]
  set demand [lmap total $usage used $blockage {expr {max(0, $total - $used)}}]
  incr free_tracks [tcl::mathop::+ {*}$free]
  puts $stream "free [$layer getName] $free\ndemand [$layer getName] $demand"
}
close $stream

if {$free_tracks == 0 || [llength $blockage] != [llength $usage]} {
  fail "no usable gcell data from [file tail $::env(CONGESTION_ODB)]"
}
puts "congestion_map: wrote $::env(CONGESTION_TABLE), [llength $layers] layers"
exit 0
