# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# openroad passes no arguments to a script, so settings come from the
# environment and make can change them per stage.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set flow_dir    [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]

set odb_file      [file normalize [setting CHECK_ODB $project_dir/build/trk/results/ihp-sg13g2/trk/base/3_3_place_gp.odb]]
# One or more configuration files, a later one overriding an earlier
set config_files  [setting CHECK_CONFIG $flow_dir/config.mk]
set config_file   [lindex $config_files end]
set util_min      [setting CHECK_UTIL_MIN 55.0]
set util_max      [setting CHECK_UTIL_MAX 57.0]
set aspect_max    [setting CHECK_ASPECT_MAX 1.2]
set before_stitch [setting CHECK_BEFORE_STITCH 0]
set timing_mode   [setting CHECK_MODE func]

set bank_master "RM_IHPSG13_1P_256x64_c2_bm_bist"
set loop_master "RM_IHPSG13_1P_64x64_c2_bm_bist"
set min_layer   Metal2
set max_layer   TopMetal1
set power_layer TopMetal2

set results_dir [file dirname $odb_file]
set build_dir   [file normalize $results_dir/../../../..]
set logs_dir    [setting CHECK_LOGS [string map {/results/ /logs/} $results_dir]]

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

set failures 0

proc verdict {result item text} {
  if {$result eq "FAIL"} {
    incr ::failures
  }
  puts [format "%-4s  %-20s %s" $result $item $text]
}

proc pass_or_fail {passed} {
  return [expr {$passed ? "PASS" : "FAIL"}]
}

# An item that cannot run fails with the reason instead of stopping the rest.
proc run_item {item body} {
  if {[catch {uplevel #0 $body} message]} {
    verdict FAIL $item "could not run: $message"
  }
}

proc microns {block value} {
  return [expr {double($value) / [$block getDefUnits]}]
}

# Stage order from the file name: 2_1_floorplan is 21, 2_floorplan 29.
proc stage_key {file} {
  set name [file tail $file]
  if {[regexp {^(\d)_(\d)_} $name -> major minor]} {
    return [expr {10 * $major + $minor}]
  }
  if {[regexp {^(\d)_} $name -> major]} {
    return [expr {10 * $major + 9}]
  }
  return -1
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

set config {}
foreach file $config_files {
  if {![file readable $file]} {
    continue
  }
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> key value]} {
      dict set config $key [string map [list {$(PROJECT_DIR)} $project_dir] $value]
    }
  }
  close $stream
}

proc flow_setting {key} {
  if {[info exists ::env($key)] && $::env($key) ne ""} {
    return $::env($key)
  }
  if {[dict exists $::config $key]} {
    return [dict get $::config $key]
  }
  error "$key is set neither in the environment nor in [file tail $::config_file]"
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set platform_lib  [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib
set views_dir     [setting CHECK_VIEWS $build_dir/views]
set liberty_files [list \
  $platform_lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform_lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $views_dir/${bank_master}_typ_1p20V_25C.lib \
  $views_dir/${loop_master}_typ_1p20V_25C.lib]

foreach file [concat [list $odb_file] $config_files $liberty_files] {
  if {![file readable $file]} {
    puts "FAIL  inputs               cannot read $file"
    exit 1
  }
}

foreach file $liberty_files {
  read_liberty $file
}
read_db $odb_file

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set stage [stage_key $odb_file]
set core  [$block getCoreArea]
set die   [$block getDieArea]

puts "check_floorplan: [file tail $odb_file] in $results_dir"

# ----------------------------------------------------------------------------
# Utilization at placement
# ----------------------------------------------------------------------------

# Standard cells leave out fill, decap and antenna cells, and the buffers
# that repair adds (timing-driven global placement keeps its own, named
# place<n>), since the target counts the cells before repair.
set repair_pattern {^(place|fanout|rebuffer|split|hold|clkbuf|clkload|wire|max_cap|max_length)[0-9_]}

proc cell_areas {block} {
  global repair_pattern
  set dbu [$block getDefUnits]
  set std_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {$type eq "BLOCK"} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match CORE* $type] && $type ni {CORE_SPACER CORE_ANTENNACELL}
              && ![regexp $repair_pattern [$inst getName]]} {
      set std_area [expr {$std_area + $area}]
    }
  }
  return [list $std_area $macro_area]
}

# After 3_3 the clock tree and repair have added cells, so the target is
# judged on the global placement beside this database.
run_item utilization {
  if {$stage <= 33} {
    set measured_block $block
    set measured_at [file tail $odb_file]
  } else {
    set place_odb [setting CHECK_PLACE_ODB $results_dir/3_3_place_gp.odb]
    if {![file readable $place_odb]} {
      error "this stage is after placement and $place_odb cannot be read"
    }
    set place_db [odb::dbDatabase_create]
    odb::read_db $place_db $place_odb
    set measured_block [[$place_db getChip] getBlock]
    set measured_at [file tail $place_odb]
  }
  lassign [cell_areas $measured_block] std_area macro_area
  set measured_core [$measured_block getCoreArea]
  set core_area [expr {[microns $block [$measured_core dx]] * [microns $block [$measured_core dy]]}]
  set utilization [expr {100.0 * ($std_area + $macro_area) / $core_area}]
  verdict [pass_or_fail [expr {$utilization >= $util_min && $utilization <= $util_max}]] utilization \
    [format "%.2f%% = (%.0f cells before repair + %.0f macros) / %.0f um2 core at %s, limits %.1f to %.1f%%" \
      $utilization $std_area $macro_area $core_area $measured_at $util_min $util_max]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

run_item outline {
  set core_width  [microns $block [$core dx]]
  set core_height [microns $block [$core dy]]
  set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
  set problems {}
  if {$aspect > $aspect_max} {
    lappend problems "aspect above $aspect_max"
  }
  foreach {name box} [list DIE_AREA $die CORE_AREA $core] {
    if {![dict exists $config $name]} {
      error "$name is not in [file tail $config_file]"
    }
    set stated [dict get $config $name]
    set actual [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set wanted [lmap value $stated {expr {round($value * [$block getDefUnits])}}]
    if {$actual ne $wanted} {
      lappend problems "$name is [lmap value $actual {microns $block $value}], [file tail $config_file] states $stated"
    }
  }
  set text [format "core %.2f x %.2f um, aspect %.3f (at most %s), die and core as in %s" \
    $core_width $core_height $aspect $aspect_max [file tail $config_file]]
  if {[llength $problems]} {
    set text "[join $problems {; }]; core aspect [format %.3f $aspect]"
  }
  verdict [pass_or_fail [expr {![llength $problems]}]] outline $text
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

set macros {}
set banks {}
set loops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  lappend macros $inst
  if {$master_name eq $bank_master && [regexp {bank\D*(\d+)} [$inst getName] -> number]} {
    dict set banks $number $inst
  } elseif {$master_name eq $loop_master} {
    lappend loops $inst
  }
}

# The rows script cuts the cell rows with the keep-out, and the odb keeps no
# halo unless the macro placer set one, so the script is read for it.
proc row_script_halo {} {
  set script [flow_setting TAPCELL_TCL]
  set stream [open $script]
  set text [read $stream]
  close $stream
  if {![regexp -- {-halo_width_x\s+([0-9.]+)} $text -> halo_x]
      || ![regexp -- {-halo_width_y\s+([0-9.]+)} $text -> halo_y]} {
    error "no -halo_width_x and -halo_width_y in $script"
  }
  return [list $halo_x $halo_y [file tail $script]]
}

# The rows must stay out of every keep-out, so that the legalizer cannot put
# a cell there. Global placement before legalization ignores the rows and
# overlaps the SRAMs, so its cells are counted but judged only from
# detailed placement (3_5) onwards.
run_item keep-outs {
  if {[info exists ::env(CHECK_HALO)]} {
    lassign $::env(CHECK_HALO) halo_x halo_y
    set halo_source CHECK_HALO
  } else {
    lassign [row_script_halo] halo_x halo_y halo_source
  }
  set keepouts {}
  foreach macro $macros {
    set box [$macro getBBox]
    set halo [$macro getHalo]
    if {$halo ne "NULL"} {
      set left   [$halo xMin]
      set bottom [$halo yMin]
      set right  [$halo xMax]
      set top    [$halo yMax]
      set halo_source "odb halo"
    } else {
      set left   [expr {round($halo_x * [$block getDefUnits])}]
      set right  $left
      set bottom [expr {round($halo_y * [$block getDefUnits])}]
      set top    $bottom
    }
    lappend keepouts [list [$macro getName] \
      [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
      [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
  }

  set row_hits {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach keepout $keepouts {
      lassign $keepout name left bottom right top
      if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
        lappend row_hits "[$row getName] in $name"
      }
    }
  }

  set placed 0
  set intruders {}
  foreach inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]] || ![$inst isPlaced]} {
      continue
    }
    incr placed
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach keepout $keepouts {
      lassign $keepout name left bottom right top
      if {$x1 > $left && $x0 < $right && $y1 > $bottom && $y0 < $top} {
        lappend intruders "[$inst getName] in $name"
        break
      }
    }
  }

  set legalized [expr {$stage < 0 || $stage >= 35}]
  set problems {}
  if {[llength $row_hits]} {
    lappend problems "[llength $row_hits] rows reach into keep-outs, first: [join [lrange $row_hits 0 1] {, }]"
  }
  if {$legalized && !$placed} {
    lappend problems "no standard cell is placed"
  }
  if {$legalized && [llength $intruders]} {
    lappend problems "[llength $intruders] of $placed cells inside, first: [join [lrange $intruders 0 2] {, }]"
  }
  set text "[llength $keepouts] SRAM keep-outs of $halo_x x $halo_y um ($halo_source) clear of [llength [$block getRows]] rows"
  if {$legalized} {
    append text " and of all $placed placed cells"
  } else {
    append text ", cells not yet legalized ([llength $intruders] of $placed over keep-outs)"
  }
  if {[llength $problems]} {
    set text [join $problems {; }]
  }
  verdict [pass_or_fail [expr {![llength $problems]}]] keep-outs $text
}

# Bank b is in row b / 2 (south to north) and column b % 2 (west, east).
run_item macro-rows {
  set problems {}
  if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7 8 9 10 11} || [llength $loops] != 1} {
    error "expected banks 0 to 11 and one loop SRAM, found banks [lsort -integer [dict keys $banks]] and [llength $loops] loop SRAMs"
  }
  set row_orient {MX R0 MX R0 MX R0}
  for {set row 0} {$row < 6} {incr row} {
    set west [[dict get $banks [expr {2 * $row}]] getBBox]
    set east [[dict get $banks [expr {2 * $row + 1}]] getBBox]
    set row_bottom($row) [$west yMin]
    set row_top($row) [$west yMax]
    if {[$east yMin] != [$west yMin]} {
      lappend problems "row [expr {$row + 1}] banks at different heights"
    }
    if {[$west xMin] != [$core xMin]} {
      lappend problems "bank [expr {2 * $row}] not flush west"
    }
    if {[$east xMax] != [$core xMax]} {
      lappend problems "bank [expr {2 * $row + 1}] not flush east"
    }
    foreach number [list [expr {2 * $row}] [expr {2 * $row + 1}]] {
      set orient [[dict get $banks $number] getOrient]
      if {$orient ne [lindex $row_orient $row]} {
        lappend problems "bank $number is $orient, not [lindex $row_orient $row]"
      }
    }
  }
  if {$row_bottom(0) != [$core yMin]} {
    lappend problems "row 1 not flush south"
  }
  if {$row_top(5) != [$core yMax]} {
    lappend problems "row 6 not flush north"
  }
  for {set row 1} {$row < 6} {incr row} {
    if {$row_bottom($row) < $row_top([expr {$row - 1}])} {
      lappend problems "row [expr {$row + 1}] not above row $row"
    }
  }

  # Rows 2 and 3, and rows 4 and 5, stand back to back. Their SRAMs keep
  # the kit's NWell spacing between different nets (NW.b1, 1.8 um); flush,
  # the deck also found Metal2 spacing errors along the join (run r04).
  set gaps {}
  foreach {lower upper} {1 2 3 4} {
    set gap [microns $block [expr {$row_bottom($upper) - $row_top($lower)}]]
    if {$gap < 1.8} {
      lappend problems [format "rows %d and %d stand %.2f um apart, under the 1.8 um NWell spacing" \
        [expr {$lower + 1}] [expr {$upper + 1}] $gap]
    }
    lappend gaps [format %.2f $gap]
  }

  # Rows 1 and 2, 3 and 4, 5 and 6 face each other across bands A, B and C.
  set bands {}
  foreach {lower upper} {0 1 2 3 4 5} band {A B C} {
    set height [microns $block [expr {$row_bottom($upper) - $row_top($lower)}]]
    if {$height <= 0} {
      lappend problems "band $band has no height"
    }
    lappend bands [format "%s %.2f" $band $height]
  }

  set loop [lindex $loops 0]
  set loop_box [$loop getBBox]
  if {[$loop getOrient] ne "R0"} {
    lappend problems "loop SRAM is [$loop getOrient], not R0"
  }
  if {[$loop_box xMax] != [$core xMax]} {
    lappend problems "loop SRAM not flush east"
  }
  if {[$loop_box yMin] < $row_top(2) || [$loop_box yMax] > $row_bottom(3)} {
    lappend problems "loop SRAM outside band B"
  }
  # Bank 7's register strip above the loop SRAM
  set register_strip [microns $block [expr {$row_bottom(3) - [$loop_box yMax]}]]
  if {$register_strip < 40.0 || $register_strip > 80.0} {
    lappend problems [format "strip between the loop SRAM and bank 7 is %.2f um, not 40 to 80 um" $register_strip]
  }

  set text [format "12 banks MX R0 MX R0 MX R0 flush west and east, bands %s um, back-to-back rows %s um apart, loop SRAM R0 flush east %.2f um below bank 7" \
    [join $bands {, }] [join $gaps { and }] $register_strip]
  if {[llength $problems]} {
    set text [join $problems {; }]
  }
  verdict [pass_or_fail [expr {![llength $problems]}]] macro-rows $text
}

# ----------------------------------------------------------------------------
# Pad sides
# ----------------------------------------------------------------------------

set pad_sides {
  clk_samp   west
  samp_*     west
  rst_samp_n west
  lnk_*      east
  clk_core   south
  clk_lnk    south
  rst_n      south
  test_mode  south
  scan_*     south
}

proc pad_side {block inst} {
  set die [$block getDieArea]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [dict create \
    west  [expr {$x - [$die xMin]}] \
    east  [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] \
    north [expr {[$die yMax] - $y}]]
  return [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
}

run_item pad-sides {
  set problems {}
  array set signal_count {west 0 east 0 south 0 north 0}
  array set supply_count {west 0 east 0 south 0 north 0}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set port [$bterm getName]
    set pad ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
        set pad [$iterm getInst]
      }
    }
    if {$pad eq ""} {
      lappend problems "$port has no pad"
      continue
    }
    set wanted ""
    foreach {pattern side} $pad_sides {
      if {[string match $pattern $port]} {
        set wanted $side
        break
      }
    }
    set side [pad_side $block $pad]
    incr signal_count($side)
    if {$wanted eq ""} {
      lappend problems "$port has no side in the plan"
    } elseif {$side ne $wanted} {
      lappend problems "$port on the $side side, planned $wanted"
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "PAD_POWER"} {
      incr supply_count([pad_side $block $inst])
    }
  }
  set text [format "signal pads W %d E %d S %d N %d as planned, supply pads W %d E %d S %d N %d" \
    $signal_count(west) $signal_count(east) $signal_count(south) $signal_count(north) \
    $supply_count(west) $supply_count(east) $supply_count(south) $supply_count(north)]
  if {[llength $problems]} {
    set text "[llength $problems] misplaced: [join [lrange $problems 0 4] {; }]"
  }
  verdict [pass_or_fail [expr {![llength $problems]}]] pad-sides $text
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Highest routing level that a wire reaches, through its paths and vias.
# One decoder serves every wire. Deleting one after each wire crashed
# openroad with a double free on a routed database.
set wire_decoder [odb::dbWireDecoder]

proc wire_top_level {wire} {
  set decoder $::wire_decoder
  $decoder begin $wire
  set top 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_JUNCTION
        || $opcode == $::odb::dbWireDecoder_SHORT || $opcode == $::odb::dbWireDecoder_VWIRE} {
      set level [[$decoder getLayer] getRoutingLevel]
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set level [[[$decoder getTechVia] getTopLayer] getRoutingLevel]
    } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
      set level [[[$decoder getVia] getTopLayer] getRoutingLevel]
    } else {
      continue
    }
    if {$level > $top} {
      set top $level
    }
  }
  return $top
}

run_item routing-layers {
  set problems {}
  set min_setting [flow_setting MIN_ROUTING_LAYER]
  set max_setting [flow_setting MAX_ROUTING_LAYER]
  if {$min_setting ne $min_layer || $max_setting ne $max_layer} {
    lappend problems "flow routes signals on $min_setting to $max_setting, planned $min_layer to $max_layer"
  }
  set max_level [[$tech findLayer $max_layer] getRoutingLevel]
  set block_min [$block getMinRoutingLayer]
  set block_max [$block getMaxRoutingLayer]
  if {$block_max > $max_level} {
    lappend problems "database allows signals up to routing level $block_max"
  }
  set routed 0
  set above {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    incr routed
    if {[wire_top_level [$net getWire]] > $max_level} {
      lappend above [$net getName]
    }
  }
  if {[llength $above]} {
    lappend problems "[llength $above] signal nets above $max_layer, first: [join [lrange $above 0 2] {, }]"
  }

  # Ports above the top signal layer must be bond pads
  set bond_ports 0
  set stray_ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] <= $max_level} {
          continue
        }
        set on_bond_pad 0
        foreach iterm [[$bterm getNet] getITerms] {
          set inst [$iterm getInst]
          set inst_box [$inst getBBox]
          if {[string match bondpad_* [[$inst getMaster] getName]]
              && [$box xMin] >= [$inst_box xMin] && [$box yMin] >= [$inst_box yMin]
              && [$box xMax] <= [$inst_box xMax] && [$box yMax] <= [$inst_box yMax]} {
            set on_bond_pad 1
          }
        }
        if {$on_bond_pad} {
          incr bond_ports
        } else {
          lappend stray_ports "[$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  if {[llength $stray_ports]} {
    lappend problems "[llength $stray_ports] ports above $max_layer outside their bond pads, first: [join [lrange $stray_ports 0 2] {, }]"
  }

  set text "settings $min_setting to $max_setting, database levels $block_min to $block_max, $bond_ports signal ports on $power_layer bond pads only"
  if {$routed} {
    append text ", $routed routed nets all on $max_layer or below, none on $power_layer"
  } else {
    append text ", no routed wires at this stage"
  }
  if {[llength $problems]} {
    set text [join $problems {; }]
  }
  verdict [pass_or_fail [expr {![llength $problems]}]] routing-layers $text
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set sdc_file [setting CHECK_SDC [flow_setting SDC_FILE]]
set sdc_messages ""

run_item sdc-read {
  set ::env(TRK_MODE) $timing_mode
  tee -quiet -variable sdc_messages [list read_sdc $sdc_file]
  set clock_names [lsort [lmap clock [all_clocks] {get_name $clock}]]
  verdict [pass_or_fail [expr {[llength $clock_names] == 3}]] sdc-read \
    "[file tail $sdc_file] in $timing_mode mode, clocks [join $clock_names {, }]"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains 0 to 3 are on clk_core, 4 on clk_samp and 5 on clk_lnk.
set chain_clocks {clk_core clk_core clk_core clk_core clk_samp clk_lnk}
set sync_first_stage [setting CHECK_SYNC_FIRST {\.stage(\\?\[[0-9]+\\?\])?\$}]

# Scan inputs and scan_out pads reached from a net, through buffers and
# inverters that repair may have put into the chain
proc scan_loads {start} {
  set found {}
  set pending [list $start]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$mterm getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[string match PAD* [$master getType]]} {
        foreach bterm [[[$inst findITerm pad] getNet] getBTerms] {
          if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
          }
        }
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate|dlyb|clkbuf|clkinv)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc flop_loads {inst} {
  set found {}
  foreach output [$inst getITerms] {
    if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
      set found [concat $found [scan_loads [$output getNet]]]
    }
  }
  return $found
}

run_item scan-chains {
  set scan_flops {}
  set plain_flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL"} {
      dict set scan_flops $inst ""
    } elseif {[regexp {^sg13g2_dfr|^sg13g2_dff} [$master getName]]} {
      incr plain_flops
    }
  }

  array set flop_clocks {}
  foreach pin [all_registers -clock_pins] {
    set flop_clocks([[sta::sta_to_db_pin $pin] getInst]) [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
  }

  set stitched 0
  set chain_results {}
  for {set chain 0} {$chain < 6} {incr chain} {
    set problems {}
    set flops {}
    set input_net [$block findNet "scan_in\[$chain\]"]
    set pad_output "NULL"
    if {$input_net ne "NULL"} {
      foreach iterm [$input_net getITerms] {
        if {[[[$iterm getInst] getMaster] getType] eq "PAD_INPUT"} {
          set pad_output [[$iterm getInst] findITerm p2c]
        }
      }
    }
    if {$pad_output eq "NULL" || [$pad_output getNet] eq "NULL"} {
      lappend chain_results $chain 0 [list "scan_in\[$chain\] reaches no input pad"]
      continue
    }
    set loads [scan_loads [$pad_output getNet]]
    while {1} {
      if {![llength $loads]} {
        if {[llength $flops]} {
          lappend problems "ends after [llength $flops] flops without reaching scan_out\[$chain\]"
        } else {
          lappend problems "not stitched"
        }
        break
      }
      if {[llength $loads] > 1} {
        lappend problems "branches after [llength $flops] flops"
        break
      }
      lassign [lindex $loads 0] kind object
      if {$kind eq "port"} {
        if {$object ne "scan_out\[$chain\]"} {
          lappend problems "reaches $object"
        }
        break
      }
      if {![dict exists $scan_flops $object]} {
        lappend problems "SCD of a cell that is not a scan flop"
        break
      }
      if {[dict get $scan_flops $object] ne ""} {
        lappend problems "meets chain [dict get $scan_flops $object] at [$object getName]"
        break
      }
      dict set scan_flops $object $chain
      lappend flops $object
      set loads [flop_loads $object]
    }
    if {[llength $flops]} {
      set stitched 1
    }

    set wanted [lindex $chain_clocks $chain]
    set strangers 0
    set example ""
    foreach flop $flops {
      if {![info exists flop_clocks($flop)] || $flop_clocks($flop) ne $wanted} {
        incr strangers
        if {$example eq ""} {
          set found [expr {[info exists flop_clocks($flop)] ? $flop_clocks($flop) : "no clock"}]
          set example "[$flop getName] on $found"
        }
      }
    }
    if {$strangers} {
      lappend problems "$strangers of them not on $wanted, first $example"
    }
    if {[llength $flops] && [regexp -- $sync_first_stage [[lindex $flops end] getName]]} {
      lappend problems "ends on synchronizer first stage [[lindex $flops end] getName]"
    }
    lappend chain_results $chain [llength $flops] $problems
  }

  if {!$stitched && $before_stitch} {
    verdict SKIP scan-chains "not stitched; CHECK_BEFORE_STITCH=1 marks this stage as before scan stitching ([dict size $scan_flops] scan flops, $plain_flops other flip-flops)"
  } elseif {!$stitched} {
    verdict FAIL scan-chains "not stitched: no scan_in port reaches a scan flop ([dict size $scan_flops] scan flops, $plain_flops other flip-flops)"
  } else {
    foreach {chain length problems} $chain_results {
      set text "$length flops from scan_in\[$chain\] to scan_out\[$chain\], all on [lindex $chain_clocks $chain]"
      if {[llength $problems]} {
        set text "$length flops, [join $problems {; }]"
      }
      verdict [pass_or_fail [expr {![llength $problems]}]] "scan-chain $chain" $text
    }
    set unchained [llength [lsearch -all -exact [dict values $scan_flops] ""]]
    verdict [pass_or_fail [expr {$unchained == 0}]] scan-flops \
      "[dict size $scan_flops] scan flops, $unchained on no chain, $plain_flops flip-flops without scan"
  }
}

# ----------------------------------------------------------------------------
# Conditions of the flow through placement
# ----------------------------------------------------------------------------

run_item unconstrained {
  tee -quiet -variable report [list check_setup -verbose -unconstrained_endpoints]
  set count 0
  regexp {There (?:is|are) (\d+) unconstrained endpoint} $report -> count
  set endpoints [lsearch -all -inline -not [lrange [lmap line [split $report \n] {string trim $line}] 1 end] {}]
  set text "$count unconstrained endpoints in $timing_mode mode"
  if {$count} {
    append text ", first: [join [lrange $endpoints 0 2] {, }]"
  }
  verdict [pass_or_fail [expr {$count == 0 && [string trim $report] eq ""}]] unconstrained $text
}

# Warnings from the SDC in this session and in every stage log so far
run_item sdc-matches {
  set warnings [lsearch -all -inline -regexp [split $sdc_messages \n] {STA-\d+|not found}]
  set logs {}
  foreach log [lsort [glob -nocomplain $logs_dir/*.log]] {
    if {[stage_key $log] >= 0 && [stage_key $log] <= $stage} {
      lappend logs $log
    }
  }
  if {![llength $logs]} {
    error "no stage logs in $logs_dir"
  }
  foreach log $logs {
    set stream [open $log]
    foreach line [split [read $stream] \n] {
      if {[regexp {\[(WARNING|ERROR) STA-\d+\]} $line] || [regexp {WARNING.*not found} $line]} {
        lappend warnings "[file tail $log]: [string trim $line]"
      }
    }
    close $stream
  }
  set text "[llength $warnings] STA warnings from [file tail $sdc_file] here and in [llength $logs] stage logs"
  if {[llength $warnings]} {
    append text ", first: [join [lrange $warnings 0 2] {; }]"
  }
  verdict [pass_or_fail [expr {![llength $warnings]}]] sdc-matches $text
}

proc orient_allowed {master orient} {
  switch -- $orient {
    R0      { return 1 }
    MX      { return [$master getSymmetryX] }
    MY      { return [$master getSymmetryY] }
    R180    { return [expr {[$master getSymmetryX] && [$master getSymmetryY]}] }
    default { return [$master getSymmetryR90] }
  }
}

run_item macro-legal {
  set problems {}
  set grid [$tech getManufacturingGrid]
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
      lappend problems "$name is [$macro getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name outside the core"
    }
    lassign [$macro getLocation] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
      lappend problems "$name off the manufacturing grid"
    }
    if {![orient_allowed [$macro getMaster] [$macro getOrient]]} {
      lappend problems "$name in [$macro getOrient], not allowed by its LEF symmetry"
    }
    foreach other $macros {
      if {$other eq $macro || [string compare [$other getName] $name] < 0} {
        continue
      }
      set second [$other getBBox]
      if {[$box xMax] > [$second xMin] && [$box xMin] < [$second xMax] && [$box yMax] > [$second yMin] && [$box yMin] < [$second yMax]} {
        lappend problems "$name overlaps [$other getName]"
      }
    }
  }
  set text "[llength $macros] macros placed and fixed, inside the core, on the grid, without overlap"
  if {[llength $problems]} {
    set text [join [lrange $problems 0 4] {; }]
  }
  verdict [pass_or_fail [expr {![llength $problems]}]] macro-legal $text
}

# Core cells, SRAMs and pads name their supply pins alike.
set supply_nets {
  VDD VDD  VDD! VDD  VDDARRAY! VDD  vdd VDD
  VSS VSS  VSS! VSS  vss VSS
  iovdd IOVDD  iovss IOVSS
}

# Cells that the tools add after the grid get their supply pins from the
# stored connection rules only when the flow applies them again at the final
# stage, so the rules are applied here first and the cells they served are
# counted.
run_item supply {
  set unconnected_before 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unconnected_before
      }
    }
  }
  tee -quiet -variable connect_log global_connect
  set problems {}
  set checked 0
  set sram_pins 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![info exists supply_pins($master)]} {
      set supply_pins($master) {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          lappend supply_pins($master) [$mterm getName] [$mterm getSigType]
        }
      }
    }
    foreach {pin type} $supply_pins($master) {
      incr checked
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        lappend problems "[$inst getName]/$pin unconnected"
      } elseif {![dict exists $supply_nets $pin]} {
        lappend problems "[$inst getName]/$pin is no known supply pin"
      } elseif {[$net getName] ne [dict get $supply_nets $pin] || [$net getSigType] ne $type} {
        lappend problems "[$inst getName]/$pin on [$net getName]"
      } elseif {[$master getType] eq "BLOCK"} {
        incr sram_pins
      }
    }
  }
  set text "$checked supply pins on their nets ($unconnected_before by the stored rules), of them $sram_pins SRAM VDD!, VDDARRAY! and VSS! pins"
  if {[llength $problems]} {
    set text "[llength $problems] wrong: [join [lrange $problems 0 2] {; }]"
  }
  verdict [pass_or_fail [expr {![llength $problems] && $sram_pins == 3 * [llength $macros]}]] supply $text
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan: $failures items failed on [file tail $odb_file]"
  exit 1
}
puts "check_floorplan: every item passed on [file tail $odb_file]"
exit 0
