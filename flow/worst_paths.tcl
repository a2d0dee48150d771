# ============================================================================
# worst_paths.tcl : worst timing paths of one mode and corner
# ============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc fail {message} {
  puts "FAIL  worst_paths: $message"
  exit 1
}

set out         [setting SIGNOFF_OUT ""]
set corner      [setting CORNER ""]
set mode        [setting MODE func]
set revision    [setting REV A]
set delay       [setting DELAY max]
set count       [setting COUNT 5]
set project_dir [file dirname [file dirname [file normalize [info script]]]]
set platform    [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
set views_dir   [setting VIEWS $project_dir/build/trk/views]
set odb_file    [setting ODB $out/layout/final.odb]

# SPEF set but empty estimates the parasitics from placement instead.
set spef_file $out/parasitics/$corner.spef
if {[info exists ::env(SPEF)]} { set spef_file $::env(SPEF) }

# Standard cells, I/O cells and SRAM views of each corner
set corner_libs {}
foreach {name io sram} {
  fast_1p32V_m40C  fast_1p32V_3p6V_m40C  fast_1p32V_m55C
  typ_1p20V_25C    typ_1p2V_3p3V_25C     typ_1p20V_25C
  slow_1p08V_125C  slow_1p08V_3p0V_125C  slow_1p08V_125C
} {
  dict set corner_libs $name [list $platform/lib/sg13g2_stdcell_$name.lib $platform/lib/sg13g2_io_$io.lib \
    $views_dir/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram.lib $views_dir/RM_IHPSG13_1P_64x64_c2_bm_bist_$sram.lib]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

if {![dict exists $corner_libs $corner]} { fail "no corner '$corner', only [dict keys $corner_libs]" }
if {$mode ni {func shift}}               { fail "MODE is func or shift, not '$mode'" }
if {$revision ni {A B}}                  { fail "REV is A or B, not '$revision'" }
if {$delay ni {max min}}                 { fail "DELAY is max or min, not '$delay'" }
if {![string is integer -strict $count] || $count < 1} { fail "COUNT is a positive integer, not '$count'" }

foreach file [concat [dict get $corner_libs $corner] [list $odb_file $spef_file]] {
  if {$file ne "" && ![file readable $file]} { fail "cannot read $file" }
}
foreach lib [dict get $corner_libs $corner] {
  if {[catch {read_liberty $lib} message]} { fail "$lib: $message" }
}
if {[catch {read_db $odb_file} message]} { fail "$odb_file: $message" }

set parasitics $spef_file
if {$spef_file eq ""} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} elseif {[catch {read_spef $spef_file} message]} {
  fail "$spef_file: $message"
} else {
  sta::redirect_string_begin
  report_parasitic_annotation
  if {![regexp {Found (\d+) unannotated drivers} [sta::redirect_string_end] -> missing]} {
    fail "no annotation count after reading $spef_file"
  }
  append parasitics ", $missing drivers unannotated"
}

set ::env(TRK_MODE) $mode
set ::env(TRK_REV)  $revision
set ::clock_tree_built 1
read_sdc $project_dir/constraints/trk.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

proc ns {seconds} {
  if {$seconds eq ""} { return - }
  format %.4f [expr {$seconds * 1e9}]
}
proc master {pin} { string map {sg13g2_ ""} [[[$pin instance] cell] name] }

set rows {}
foreach end [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  set endpoint [get_full_name [$end pin]]
  if {[dict size $rows] < $count && ![dict exists $rows $endpoint]} { dict set rows $endpoint $end }
}
if {![dict size $rows]} { fail "no $delay path in mode $mode at $corner" }

puts "worst_paths: $mode $corner $delay, revision $revision, $odb_file, parasitics $parasitics"
puts [format "%-3s %9s %-12s %-14s %5s %4s %4s %8s %8s %8s %8s %8s %8s  %s" \
  rank slack check unit depth buf dly data cell wire launch capture skew "startpoint endpoint cells"]

set rank 0
dict for {endpoint end} $rows {
  set path   [$end path]
  set points [get_property $end points]
  set start  [get_property [lindex $points 0] pin]
  set finish [$end pin]

  # A path holds no arrival at its launching clock pin. That is read from
  # the pin's own clock paths of the same clock and source edge, the
  # latest for setup and the earliest for hold.
  set launch ""
  set launch_time [[lindex $points 0] arrival]
  set clock_pin [lindex [$path pins] [expr {[lsearch -exact [$path pins] $start] + 1}]]
  if {$clock_pin ne "" && ![$start is_top_level_port] && [$clock_pin instance] eq [$start instance]} {
    regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock mark
    set arrivals {}
    foreach transition {rise fall} {
      set iterator [[lindex [$clock_pin vertices] 0] path_iterator $transition $delay]
      while {[$iterator has_next]} {
        set clock_path [$iterator next]
        if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock} [$clock_path tag] -> name edge] && "$name $edge" eq "$clock $mark"} {
          lappend arrivals [$clock_path arrival]
        }
      }
      $iterator finish
    }
    if {[llength $arrivals]} {
      set launch_time [tcl::mathfunc::$delay {*}$arrivals]
      set launch [expr {$launch_time - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
    }
  }

  # Cell and net arcs. Clock to output counts as cell delay, and so does the
  # step out of an input port, where the timer puts the board's driving cell.
  set cell [expr {[[lindex $points 0] arrival] - $launch_time}]
  set wire 0.0
  lassign {0 0 0} depth buffers delay_cells
  set masters [expr {[$start is_top_level_port] ? {} : [list [master $start]]}]
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set step   [expr {[$to arrival] - [$from arrival]}]
    set source [get_property $from pin]
    set pin    [get_property $to pin]
    if {[$source is_top_level_port]} {
      set cell [expr {$cell + $step}]
    } elseif {[$pin is_top_level_port] || [$source instance] ne [$pin instance]} {
      set wire [expr {$wire + $step}]
    } else {
      set cell [expr {$cell + $step}]
      incr depth
      lappend masters [master $pin]
      if {[regexp {^(buf|inv)_} [master $pin]]} { incr buffers }
      if {[regexp {^dlygate4sd} [master $pin]]} { incr delay_cells }
    }
  }
  if {![$finish is_top_level_port]} { lappend masters [master $finish] }

  set cells {}
  foreach name $masters {
    if {[lindex $cells end-1] eq $name} { lset cells end [expr {[lindex $cells end] + 1}] } else { lappend cells $name 1 }
  }
  set cells [lmap {name repeat} $cells { expr {$repeat > 1 ? "$name*$repeat" : $name} }]

  # A max_delay with -ignore_clock_latency leaves both latencies out of its
  # slack. They are listed all the same.
  set capture ""
  if {[$end target_clk_path] ne "NULL" && ![$finish is_top_level_port]} { set capture [$end target_clk_delay] }
  set skew [expr {$launch ne "" && $capture ne "" ? $capture - $launch : ""}]

  set unit port
  if {![$finish is_top_level_port] && ![regexp {^u_core\.([^.]+)\.} [get_full_name [$finish instance]] -> unit]} {
    set unit [expr {[string match u_core.* [get_full_name [$finish instance]]] ? "u_core" : "-"}]
  }

  set check [expr {[$end is_path_delay] ? "${delay}_delay" : [string map {" " _} [$end check_role]]}]
  puts [format "%-3d %9s %-12s %-14s %5d %4d %4d %8s %8s %8s %8s %8s %8s  %s %s %s" \
    [incr rank] [ns [$end slack]] $check $unit $depth $buffers $delay_cells \
    [ns [expr {[[lindex $points end] arrival] - $launch_time}]] [ns $cell] [ns $wire] \
    [ns $launch] [ns $capture] [ns $skew] [get_full_name $start] $endpoint [join $cells ,]]
}

# ----------------------------------------------------------------------------
# Worst path
# ----------------------------------------------------------------------------

# Through its startpoint as well, since an endpoint can end paths in more
# than one group (a crossing's max_delay beside its own clock's setup).
set worst [lindex [dict values $rows] 0]
puts ""
report_checks -path_delay $delay -through [get_property [lindex [get_property $worst points] 0] pin] \
  -to [$worst pin] -fields {slew cap input_pins fanout} -digits 4
