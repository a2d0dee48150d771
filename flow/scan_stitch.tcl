# ============================================================================
# scan_stitch.tcl : scan chains stitched by placement
# ============================================================================

# Hooks run inside a procedure, so the script keeps its state in a namespace.
namespace eval ::trk_scan {

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Chain numbers are the scan_in and scan_out port indices.
set chain_clocks {0 clk_core 1 clk_core 2 clk_core 3 clk_core 4 clk_samp 5 clk_lnk}
set core_chains  {0 1 2 3}

# Serpentine band of four cell rows
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band       [expr {4 * $row_height}]

# The first stage of a sync_2ff is its register named stage. Bus bits
# carry escaped brackets in the database, as in stage\[3\].
set first_stage_pattern {\.stage(\\?\[[0-9]+\\?\])?\$}

if {![info exists ::env(REPORTS_DIR)]} {
  utl::error FLW 931 "REPORTS_DIR is not set, so the chain report has nowhere to go."
}
set report_file [file join $::env(REPORTS_DIR) scan_chains.rpt]

# ----------------------------------------------------------------------------
# Pads by port
# ----------------------------------------------------------------------------

set port_pad [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    continue
  }
  set pad_pin [$inst findITerm pad]
  if {$pad_pin ne "NULL" && [$pad_pin getNet] ne "NULL"} {
    dict set port_pad [[$pad_pin getNet] getName] $inst
  }
}

proc pad_of {port} {
  variable port_pad
  if {![dict exists $port_pad $port]} {
    utl::error FLW 932 "No pad on port $port."
  }
  return [dict get $port_pad $port]
}

proc core_net {port pin} {
  set net [[[pad_of $port] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 933 "Pad of port $port has no net on $pin."
  }
  return $net
}

set scan_en_net [core_net scan_en p2c]

set clock_of_net [dict create]
foreach clock {clk_core clk_samp clk_lnk} {
  dict set clock_of_net [[core_net $clock p2c] getName] $clock
}

# ----------------------------------------------------------------------------
# Clock of each scan flip-flop
# ----------------------------------------------------------------------------

# Timing-driven placement buffers high-fanout nets such as the scan
# enable, so nets are compared at the source of their buffer tree.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# The scan enable tree from placement runs over 70 buffers deep,
# so each answer is kept for every net on the way.
set source_of [dict create]

proc unbuffered {net} {
  variable source_of
  set path [dict create]
  while {![dict exists $source_of [$net getName]]} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate4sd\d)_\d+$} [[$driver getMaster] getName]]} {
      dict set source_of [$net getName] $net
      break
    }
    if {[dict exists $path [$net getName]]} {
      utl::error FLW 934 "Net [$net getName] sits in a loop of buffers."
    }
    dict set path [$net getName] 1
    set net [[$driver findITerm A] getNet]
  }
  set source [dict get $source_of [$net getName]]
  foreach name [dict keys $path] {
    dict set source_of $name $source
  }
  return $source
}

# Walks back from a clock pin through buffers and clock gates to a clock
# pad, and remembers the answer for every net on the way.
proc clock_of {net} {
  variable clock_of_net
  set path {}
  while 1 {
    set net [unbuffered $net]
    if {[dict exists $clock_of_net [$net getName]]} {
      break
    }
    lappend path [$net getName]
    if {[llength $path] > 16} {
      utl::error FLW 937 "Clock net [lindex $path 0] passes more than 16 clock gates."
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      utl::error FLW 935 "Clock net [$net getName] has no driver."
    }
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_slgcp_* $master]} {
      utl::error FLW 936 "Clock net [lindex $path 0] reaches [$driver getName] ($master), which is not a buffer, clock gate or clock pad."
    }
    set net [[$driver findITerm CLK] getNet]
  }
  set clock [dict get $clock_of_net [$net getName]]
  foreach name $path {
    dict set clock_of_net $name $clock
  }
  return $clock
}

set domain_flops [dict create clk_core {} clk_samp {} clk_lnk {}]
set first_stage_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_dfrbpq?_\d+$} $master]} {
    utl::error FLW 951 "Flip-flop [$inst getName] has no scan twin, so it would sit outside every chain."
  }
  if {![string match sg13g2_sdf* $master]} {
    continue
  }
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    utl::error FLW 938 "[$inst getName] is already stitched."
  }
  if {[unbuffered [[$inst findITerm SCE] getNet]] ne $scan_en_net} {
    utl::error FLW 939 "[$inst getName] has SCE off the scan enable."
  }
  if {[regexp $first_stage_pattern [$inst getName]]} {
    incr first_stage_count
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend domain_flops [clock_of [[$inst findITerm CLK] getNet]] [list $x $y $inst]
}

dict for {clock flops} $domain_flops {
  if {![llength $flops]} {
    utl::error FLW 940 "No scan flip-flop is clocked by $clock."
  }
}
# A name change in sync_2ff would otherwise let its first stage end a chain.
if {!$first_stage_count} {
  utl::error FLW 941 "No synchronizer first stage matches $first_stage_pattern."
}

# ----------------------------------------------------------------------------
# Split and order
# ----------------------------------------------------------------------------

# clk_core is cut into vertical strips of equal count, chain 0 at the west.
set chain_flops [dict create]
set core_flops [lsort -integer -index 0 [dict get $domain_flops clk_core]]
set core_count [llength $core_flops]
set strips     [llength $core_chains]
foreach chain $core_chains {
  set start [expr {$chain * $core_count / $strips}]
  set end   [expr {($chain + 1) * $core_count / $strips - 1}]
  dict set chain_flops $chain [lrange $core_flops $start $end]
}
dict for {chain clock} $chain_clocks {
  if {$clock ne "clk_core"} {
    dict set chain_flops $chain [dict get $domain_flops $clock]
  }
}

# Rows run up the west half of the flops and back down the east half, each
# row entered at the end nearer the last flop, so that a chain starts and
# ends at the south side where its pads are.
proc serpentine {flops start_x} {
  variable band
  set flops [lsort -integer -index 0 $flops]
  set half  [expr {[llength $flops] / 2}]
  set order {}
  set last_x $start_x
  foreach side [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] direction {-increasing -decreasing} {
    set rows [dict create]
    foreach flop $side {
      dict lappend rows [expr {[lindex $flop 1] / $band}] $flop
    }
    foreach row [lsort -integer $direction [dict keys $rows]] {
      set line [lsort -integer -index 0 [dict get $rows $row]]
      if {abs([lindex $line end 0] - $last_x) < abs([lindex $line 0 0] - $last_x)} {
        set line [lreverse $line]
      }
      lappend order {*}$line
      set last_x [lindex $line end 0]
    }
  }
  return $order
}

proc pad_x {port} {
  set box [[pad_of $port] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

dict for {chain clock} $chain_clocks {
  set order [lmap flop [serpentine [dict get $chain_flops $chain] [pad_x "scan_in\[$chain\]"]] {lindex $flop 2}]

  # A synchronizer first stage must not end a chain, so the last flop of
  # any other kind moves to the end.
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![regexp $first_stage_pattern [[lindex $order $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 942 "Chain $chain holds only synchronizer first stages."
  }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  dict set chain_flops $chain $order
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# Q is used throughout, so no link inverts the data. A Q that drives
# nothing gets its own net.
proc q_net {inst} {
  variable block
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set name "scan_q_[$inst getId]"
    $q connect [odb::dbNet_create $block $name]
  }
  return [$q getNet]
}

dict for {chain clock} $chain_clocks {
  set net [core_net "scan_in\[$chain\]" p2c]
  foreach inst [dict get $chain_flops $chain] {
    [$inst findITerm SCD] connect $net
    set net [q_net $inst]
  }

  # The scan output was tied low until now. Its tie cell goes when the pad
  # was its only load.
  set c2p [[pad_of "scan_out\[$chain\]"] findITerm c2p]
  set tie_net [$c2p getNet]
  if {$tie_net ne "NULL"} {
    $c2p disconnect
    set loads 0
    set tie "NULL"
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        set tie [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$tie ne "NULL" && !$loads && ![llength [$tie_net getBTerms]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  $c2p connect $net
}

# ----------------------------------------------------------------------------
# Trace and report
# ----------------------------------------------------------------------------

# The report is read back from the netlist, from scan_in to scan_out, so it
# shows the chains as stitched rather than as planned.
proc trace_chain {chain clock limit} {
  variable scan_en_net
  variable first_stage_pattern
  set scan_out_pad [pad_of "scan_out\[$chain\]"]
  set net   [core_net "scan_in\[$chain\]" p2c]
  set flops {}
  while 1 {
    set next {}
    set ends 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend next $inst
      } elseif {$inst eq $scan_out_pad && [[$iterm getMTerm] getName] eq "c2p"} {
        set ends 1
      }
    }
    if {$ends && ![llength $next]} {
      break
    }
    if {$ends || [llength $next] != 1} {
      utl::error FLW 943 "Chain $chain forks or stops at net [$net getName] after [llength $flops] flip-flops."
    }
    set inst [lindex $next 0]
    if {[llength $flops] >= $limit} {
      utl::error FLW 944 "Chain $chain does not reach scan_out\[$chain\]."
    }
    if {[clock_of [[$inst findITerm CLK] getNet]] ne $clock} {
      utl::error FLW 945 "Chain $chain ($clock) holds [$inst getName] on [clock_of [[$inst findITerm CLK] getNet]]."
    }
    if {[unbuffered [[$inst findITerm SCE] getNet]] ne $scan_en_net} {
      utl::error FLW 946 "[$inst getName] in chain $chain has SCE off the scan enable."
    }
    lappend flops $inst
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 943 "Chain $chain stops at [$inst getName], whose Q drives nothing."
    }
  }
  if {![llength $flops]} {
    utl::error FLW 947 "Chain $chain holds no flip-flop."
  }
  if {[regexp $first_stage_pattern [[lindex $flops end] getName]]} {
    utl::error FLW 948 "Chain $chain ends on synchronizer first stage [[lindex $flops end] getName]."
  }
  return $flops
}

set scan_flop_count 0
dict for {clock flops} $domain_flops {
  incr scan_flop_count [llength $flops]
}

set lines [list [format "%-5s %-8s %6s  %s  %s" chain clock length first last]]
set traced 0
dict for {chain clock} $chain_clocks {
  set flops [trace_chain $chain $clock $scan_flop_count]
  incr traced [llength $flops]
  lappend lines [format "%-5s %-8s %6d  %s  %s" $chain $clock [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

if {$traced != $scan_flop_count} {
  utl::error FLW 949 "The chains hold $traced flip-flops of $scan_flop_count."
}

set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
utl::info FLW 950 "Stitched $scan_flop_count scan flip-flops into [dict size $chain_clocks] chains, $first_stage_count synchronizer first stages kept off the chain ends, report in $report_file."

}
