# ============================================================================
# handoff.tcl : hand-off views of trk_chip from the final database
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

proc fail {message} {
  puts "FAIL  handoff: $message"
  foreach file $::outputs {
    file delete $file.partial
  }
  exit 1
}

set outputs     {}
set project_dir [file dirname [file dirname [file normalize [info script]]]]
set odb_file    [file normalize [setting HANDOFF_ODB $project_dir/build/trk/results/ihp-sg13g2/trk/base/6_final.odb]]
set out_dir     [file normalize [setting HANDOFF_OUT $project_dir/build/trk/handoff]]
set sdc_file    [file normalize [setting HANDOFF_SDC $project_dir/constraints/trk.sdc]]
set views_dir   [file normalize [setting HANDOFF_VIEWS $project_dir/build/trk/views]]
set platform    [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
set parasitics  [setting HANDOFF_PARASITICS extract]
set step        [setting HANDOFF_STEP ""]
set revision    [setting TRK_REV A]

puts "handoff: revision $revision, step $step, [file tail [file dirname $odb_file]]/[file tail $odb_file]"

if {![info exists ::env(PDK_ROOT)]} {
  fail "PDK_ROOT is not set, so the pad libraries cannot be found"
}
set pad_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

set corner_views {
  slow {cells slow_1p08V_125C pads slow_1p08V_3p0V_125C srams slow_1p08V_125C rc 1.11}
  typ  {cells typ_1p20V_25C   pads typ_1p2V_3p3V_25C    srams typ_1p20V_25C   rc 1.00}
  fast {cells fast_1p32V_m40C pads fast_1p32V_3p6V_m40C srams fast_1p32V_m55C rc 0.89}
}

# Files are written under a temporary name and renamed when the session
# ends cleanly, so that an interrupted run leaves nothing that make would
# take for a result.
proc output {name} {
  lappend ::outputs $::out_dir/$name
  return $::out_dir/$name.partial
}

proc publish {} {
  foreach file $::outputs {
    if {![file exists $file.partial] || [file size $file.partial] == 0} {
      fail "[file tail $file] was not written"
    }
    file rename -force $file.partial $file
    puts [format "wrote %-28s %12d bytes" [file tail $file] [file size $file]]
  }
}

proc read_corner {corner} {
  if {![dict exists $::corner_views $corner]} {
    fail "no corner '$corner', only [dict keys $::corner_views]"
  }
  set views [dict get $::corner_views $corner]
  set files [list \
    $::platform/lib/sg13g2_stdcell_[dict get $views cells].lib \
    $::pad_libs/sg13g2_io_[dict get $views pads].lib]
  foreach sram $::srams {
    lappend files $::views_dir/${sram}_[dict get $views srams].lib
  }
  foreach file $files {
    if {![file readable $file]} {
      fail "cannot read $file"
    }
    read_liberty $file
  }
}

# The timer only warns about a name that matches nothing or a SPEF net
# that is not in the design, so any warning from these reads fails the step.
proc read_strictly {what command} {
  tee -variable messages $command
  if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\][^\n]*} $messages line]} {
    fail "$what: $line"
  }
}

# The port budgets count from the clock arrivals of the built tree.
proc read_constraints {mode} {
  if {![file readable $::sdc_file]} {
    fail "cannot read $::sdc_file"
  }
  set ::env(TRK_MODE) $mode
  set ::clock_tree_built 1
  read_strictly "constraints of mode $mode" [list read_sdc $::sdc_file]
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

if {![file readable $odb_file]} {
  fail "cannot read $odb_file"
}
file mkdir $out_dir

switch $step {
  views   { read_db $odb_file }
  corner  { read_corner [setting HANDOFF_CORNER ""]; read_db $odb_file }
  mode    { read_corner typ; read_db $odb_file }
  default { fail "HANDOFF_STEP must be views, corner or mode, not '$step'" }
}

set block [ord::get_db_block]
if {[$block getName] ne "trk_chip"} {
  fail "[file tail $odb_file] holds [$block getName], not trk_chip"
}

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------

# Every layer that the chip uses is blocked over the whole die, since
# nothing is routed across it. The bond pads stay pins under the blockage.
if {$step eq "views"} {
  write_abstract_lef -bloat_occupied_layers [output trk_chip.lef]

  # Physical-only cells are left out: core fill, decap and antenna diodes,
  # pad-ring fillers and corners, and the bond pads. The kit has no tap cells.
  set physical {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_Filler* sg13g2_Corner bondpad_*}
  write_verilog -remove_cells $physical [output trk_chip.v]

  publish
  exit 0
}

# ----------------------------------------------------------------------------
# Parasitics and timing model
# ----------------------------------------------------------------------------

# The kit's rules give nominal RC. The slow corner takes maximum RC and the
# fast corner minimum RC, 11% either side of nominal as in sign-off.
if {$step eq "corner"} {
  set corner [setting HANDOFF_CORNER ""]
  set rc     [dict get $corner_views $corner rc]
  set spef   [output trk_chip_$corner.spef]

  if {$parasitics eq "extract"} {
    set routed 0
    foreach net [$block getNets] {
      if {[$net getWire] ne "NULL"} {
        incr routed
      }
    }
    if {$routed == 0} {
      fail "[file tail $odb_file] has no routed wires to extract"
    }
    set rules $platform/rcx_patterns.rules
    if {![file readable $rules]} {
      fail "cannot read the extraction rules $rules"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    adjust_rc -res_factor $rc -cc_factor $rc -gndc_factor $rc
    write_spef $spef
  } elseif {$parasitics eq "estimate"} {
    # Estimated from global routing, for a database without detailed routes.
    # The platform's layer values are not scaled by corner.
    source $platform/setRC.tcl
    estimate_parasitics -global_routing -spef_file $spef
  } else {
    fail "HANDOFF_PARASITICS must be extract or estimate, not '$parasitics'"
  }

  # The model is of the functional mode. A session holds a single corner,
  # because with several corners loaded the fast model takes the slow
  # corner's clock-to-output and hides hold misses.
  read_strictly [file tail $spef] [list read_spef $spef]

  # The board's driver is left out of the model, because write_timing_model
  # adds its delay into every input arc and the integrator applies its own.
  proc set_driving_cell {args} {}
  read_constraints func
  write_timing_model -library_name trk_chip_$corner -cell_name trk_chip [output trk_chip_$corner.lib]

  publish
  exit 0
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

if {$step eq "mode"} {
  set mode [setting HANDOFF_MODE ""]
  if {$mode ni {func shift}} {
    fail "HANDOFF_MODE must be func or shift, not '$mode'"
  }
  # Clock arrivals are measured at the typical corner.
  set spef $out_dir/trk_chip_typ.spef
  if {![file readable $spef]} {
    fail "cannot read $spef"
  }
  read_strictly [file tail $spef] [list read_spef $spef]
  read_constraints $mode
  write_sdc -no_timestamp [output trk_chip_$mode.sdc]

  publish
  exit 0
}
