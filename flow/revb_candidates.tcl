# ============================================================================
# revb_candidates.tcl : hold and transition candidates for revision B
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

set script_file [file normalize [info script]]
set project_dir [file dirname [file dirname $script_file]]

set odb_file    [file normalize [setting REVB_ODB $project_dir/build/trk/results/ihp-sg13g2/trk/base/6_final.odb]]
set results_dir [file dirname $odb_file]
set build_dir   [file normalize $results_dir/../../../..]
set spef_file   [file normalize [setting REVB_SPEF [file rootname $odb_file].spef]]
set list_file   [file normalize [setting REVB_LIST [string map {/results/ /reports/} $results_dir]/revb_candidates.txt]]
set sdc_file    [setting REVB_SDC $project_dir/constraints/trk.sdc]
set views_dir   [setting REVB_VIEWS $build_dir/views]
set kit_lib     [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib
set timing_mode [setting REVB_MODE func]

set hold_slack  [setting REVB_HOLD_SLACK 0.02]
set slew_low    [setting REVB_SLEW_LOW 0.8]
set slew_high   [setting REVB_SLEW_HIGH 1.2]
set budget      [setting REVB_BUDGET 2.0]

set corner_libs [dict create \
  fast [list \
    $kit_lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit_lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $views_dir/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib \
    $views_dir/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib] \
  slow [list \
    $kit_lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit_lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $views_dir/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
    $views_dir/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib]]

proc fail {message} {
  puts "FAIL  revb_candidates: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------------

# A session holds one corner, since corners loaded together mix their
# delays. The script runs itself once per corner with REVB_CORNER set.
if {[info exists ::env(REVB_CORNER)]} {
  set corner $::env(REVB_CORNER)
  foreach file [dict get $corner_libs $corner] {
    read_liberty $file
  }
  read_db $odb_file
  set ::env(TRK_MODE) $timing_mode
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  read_spef $spef_file

  set part [open $::env(REVB_PART) w]

  # Hold endpoints, fast corner
  if {$corner eq "fast"} {
    set ends [find_timing_paths -path_delay min -slack_max $hold_slack \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
      puts $part [format "hold  %8.3f  %s" [get_property $end slack] [get_full_name [get_property $end endpoint]]]
    }
  }

  # Transitions, slow corner
  # The limit is lowered to the band's floor so that the slew check lists
  # every pin above it, and pins beyond the ceiling are left to sign-off.
  if {$corner eq "slow"} {
    set_max_transition $slew_low [current_design]
    set_max_transition $slew_low -clock_path [all_clocks]
    set_max_transition $slew_low -data_path [all_clocks]
    tee -quiet -variable report [list report_check_types -max_slew -violators -max_count 1000000 -digits 3]
    set worst {}
    set beyond 0
    foreach line [split $report \n] {
      if {![string match *VIOLATED* $line]} {
        continue
      }
      if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> name limit slew slack]} {
        error "slew report line not understood: $line"
      }
      if {$slew <= $slew_low} {
        continue
      }
      if {$slew > $slew_high} {
        incr beyond
        continue
      }
      # Names are looked up whole, since their brackets would act as
      # wildcards in get_pins.
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        error "slew pin $name not found"
      }
      set net [$pin net]
      set net_name [expr {$net eq "NULL" || $net eq "" ? $name : [get_full_name $net]}]
      if {![dict exists $worst $net_name] || $slew > [dict get $worst $net_name]} {
        dict set worst $net_name $slew
      }
    }
    dict for {net_name slew} $worst {
      puts $part [format "slew  %8.3f  %s" $slew $net_name]
    }
    puts $part "beyond $beyond"
  }

  close $part
  exit 0
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach file [concat [list $odb_file $spef_file $sdc_file] [dict get $corner_libs fast] [dict get $corner_libs slow]] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

file mkdir [file dirname $list_file]
set lines {}
foreach corner {fast slow} {
  set ::env(REVB_CORNER) $corner
  set ::env(REVB_PART) $list_file.$corner
  file delete $list_file.$corner
  if {[catch {exec openroad -no_init -exit $script_file 2>@1} output]} {
    fail "the $corner corner did not run: [join [lrange [split $output \n] end-5 end] { | }]"
  }
  if {![file readable $list_file.$corner]} {
    fail "the $corner corner wrote no list"
  }
  set stream [open $list_file.$corner]
  set lines [concat $lines [lsearch -all -inline -not [split [read $stream] \n] {}]]
  close $stream
  file delete $list_file.$corner
}
unset ::env(REVB_CORNER)

# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------

# The share counts logic cells, without fill, decap and antenna cells.
read_db $odb_file
set instances 0
foreach inst [[ord::get_db_block] getInsts] {
  set type [[$inst getMaster] getType]
  if {[string match CORE* $type] && $type ni {CORE_SPACER CORE_ANTENNACELL}} {
    incr instances
  }
}
if {!$instances} {
  fail "no standard cells in [file tail $odb_file]"
}

# ----------------------------------------------------------------------------
# List and verdict
# ----------------------------------------------------------------------------

set beyond [lindex [lsearch -inline $lines beyond*] 1]
if {$beyond eq ""} {
  fail "the slow corner did not count the pins beyond $slew_high ns"
}
set hold_count [llength [lsearch -all $lines hold*]]
set slew_count [llength [lsearch -all $lines slew*]]
set share [expr {100.0 * ($hold_count + $slew_count) / $instances}]

set stream [open $list_file w]
puts $stream "# Revision B candidates of [file tail $odb_file] with [file tail $spef_file], $timing_mode mode"
puts $stream "# hold: endpoints under $hold_slack ns of slack, fast corner"
puts $stream "# slew: nets above $slew_low and up to $slew_high ns, slow corner"
puts $stream "# kind  value ns  object"
foreach line [lsort -index 1 -real [lsearch -all -inline $lines hold*]] {
  puts $stream $line
}
foreach line [lsort -index 1 -real -decreasing [lsearch -all -inline $lines slew*]] {
  puts $stream $line
}
close $stream

set result [expr {$share > $budget ? "FAIL" : "PASS"}]
puts [format "%-4s  revision B candidates  %d hold endpoints + %d nets = %.2f%% of %d instances, limit %s%%; list in %s" \
  $result $hold_count $slew_count $share $instances $budget $list_file]
puts "      $beyond pins are beyond $slew_high ns at the slow corner, which sign-off judges"
exit [expr {$result eq "PASS" ? 0 : 1}]
