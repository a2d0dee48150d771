# ============================================================================
# wdata_slack.tcl : worst write-data slack at the SRAM pins
# ============================================================================

# Reads a sign-off run's layout and parasitics (SIGNOFF_OUT, one CORNER)
# with the flow's libraries and times the functional mode as sign-off does.
set out         $::env(SIGNOFF_OUT)
set corner      $::env(CORNER)
set project_dir [file dirname [file dirname [file normalize [info script]]]]
set kit_lib     /opt/orfs/flow/platforms/ihp-sg13g2/lib
if {[info exists ::env(FLOW_HOME)]} {
  set kit_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
}
set views_dir   $project_dir/build/trk/views

set corner_libs [dict create \
  fast_1p32V_m40C [list \
    $kit_lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit_lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $views_dir/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib \
    $views_dir/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib] \
  slow_1p08V_125C [list \
    $kit_lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit_lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $views_dir/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
    $views_dir/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib]]

if {![dict exists $corner_libs $corner]} {
  puts "FAIL  wdata_slack: no corner '$corner', only [dict keys $corner_libs]"
  exit 1
}
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $out/layout/final.odb
read_spef $out/parasitics/$corner.spef

set ::env(TRK_MODE) func
set ::clock_tree_built 1
read_sdc $project_dir/constraints/trk.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set pins [get_pins -hierarchical *u_macro/A_DIN*]
puts "$corner: [llength $pins] SRAM data pins"
foreach delay {max min} {
  foreach path [find_timing_paths -to $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    puts [format "%s %s slack %.4f ns from %s to %s" $corner $delay [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
