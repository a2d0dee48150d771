# ============================================================================
# wdata_slack.tcl : worst write-data slack at the SRAM pins
# ============================================================================

# Reads a sign-off run's layout, parasitics and libraries (SIGNOFF_OUT, one
# CORNER) and times the functional mode as sign-off does.
set out    $::env(SIGNOFF_OUT)
set corner $::env(CORNER)

set script [open $out/timing/func/$corner/sta.tcl]
set text [read $script]
close $script
if {![regexp {set ::so::libs (\[list [^\n]*\])} $text -> libs]} {
  puts "FAIL  wdata_slack: no library list in $out/timing/func/$corner/sta.tcl"
  exit 1
}

# The run's SRAM views lie in its own folder, which may have been moved.
regexp {set ::so::here "([^"]*)/timing/} $text -> old_out
foreach lib [string map [list $old_out/ [file normalize $out]/] [subst $libs]] {
  read_liberty $lib
}
read_db $out/layout/final.odb
read_spef $out/parasitics/$corner.spef

set ::env(TRK_MODE) func
set ::clock_tree_built 1
read_sdc [file dirname [file dirname [file normalize [info script]]]]/constraints/trk.sdc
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
