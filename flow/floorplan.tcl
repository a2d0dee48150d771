# ============================================================================
# floorplan.tcl : trk_chip pad ring
# ============================================================================

# Hooks run inside a procedure, so the script keeps its state in a namespace.
namespace eval ::trk_ring {

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Pad supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# ----------------------------------------------------------------------------
# Pad instances
# ----------------------------------------------------------------------------

# Signal pads are found by the port on their pad pin, supply pads by master,
# so the ring does not depend on instance names.
set supply_kind {
  sg13g2_IOPadVdd   VDD
  sg13g2_IOPadVss   VSS
  sg13g2_IOPadIOVdd IOVDD
  sg13g2_IOPadIOVss IOVSS
}
array set supply_pool {VDD {} VSS {} IOVDD {} IOVSS {}}
array set signal_pad {}
set pad_names {}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  lappend pad_names [$inst getName]
  if {[dict exists $supply_kind $master]} {
    lappend supply_pool([dict get $supply_kind $master]) [$inst getName]
    continue
  }
  set pad_pin [$inst findITerm pad]
  if {$pad_pin eq "NULL" || [$pad_pin getNet] eq "NULL"} {
    utl::error FLW 901 "Pad [$inst getName] has no port on its pad pin."
  }
  set signal_pad([[$pad_pin getNet] getName]) [$inst getName]
}

foreach kind [array names supply_pool] {
  set supply_pool($kind) [lsort -dictionary $supply_pool($kind)]
}

proc pad_instance {token} {
  variable supply_pool
  variable signal_pad
  if {[info exists supply_pool($token)]} {
    if {![llength $supply_pool($token)]} {
      utl::error FLW 902 "The ring needs more $token pads than the netlist has."
    }
    set name [lindex $supply_pool($token) 0]
    set supply_pool($token) [lrange $supply_pool($token) 1 end]
    return $name
  }
  if {![info exists signal_pad($token)]} {
    utl::error FLW 903 "No pad drives or reads port $token."
  }
  set name $signal_pad($token)
  unset signal_pad($token)
  return $name
}

# ----------------------------------------------------------------------------
# Pad rows
# ----------------------------------------------------------------------------

set pad_depth   $::env(IO_LENGTH)
set pad_width   $::env(IO_WIDTH)
set ring_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]

make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth

make_io_sites \
  -horizontal_site IOLibSite \
  -vertical_site IOLibSite \
  -corner_site IOLibCSite \
  -offset $ring_offset

set die [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Usable span of each side, between the corner cells
set span_start [expr {$ring_offset + $pad_depth}]
proc span_end {length} {
  variable span_start
  return [expr {$length - $span_start}]
}

# Places tokens with their centres at fractions of the side, snapped to 1 um.
proc place_side {row length tokens fractions} {
  variable span_start
  variable pad_width
  set span [expr {[span_end $length] - $span_start}]
  foreach token $tokens fraction $fractions {
    set centre [expr {$span_start + $fraction * $span}]
    set location [expr {round($centre - $pad_width / 2.0)}]
    place_pad -row $row -location $location [pad_instance $token]
  }
}

# Evenly spread fractions for n pads
proc spread {count} {
  set fractions {}
  for {set index 0} {$index < $count} {incr index} {
    lappend fractions [expr {($index + 0.5) / $count}]
  }
  return $fractions
}

# Fractions of a contiguous group of pads centred at a fraction of the side
proc cluster {count centre length pitch} {
  variable span_start
  set span [expr {[span_end $length] - $span_start}]
  set fractions {}
  for {set index 0} {$index < $count} {incr index} {
    lappend fractions [expr {$centre + ($index - ($count - 1) / 2.0) * $pitch / $span}]
  }
  return $fractions
}

# ----------------------------------------------------------------------------
# Supply shares
# ----------------------------------------------------------------------------

# East takes one pad of each supply. South and west take one or two core
# pairs, south one I/O pair when there are three or more, and north the rest.
set core_pairs [expr {min([llength $supply_pool(VDD)], [llength $supply_pool(VSS)])}]
set io_pairs   [expr {min([llength $supply_pool(IOVDD)], [llength $supply_pool(IOVSS)])}]
if {$core_pairs < 4 || $io_pairs < 2} {
  utl::error FLW 905 "The ring needs four VDD and VSS pads and two IOVDD and IOVSS pads at least."
}
set side_pairs [expr {min(2, max(1, ($core_pairs - 1) / 4))}]
set south_io   [expr {$io_pairs >= 3 ? 1 : 0}]

# Drops starred supply tokens beyond the side's share.
proc share {tokens quota} {
  array set left $quota
  set kept {}
  foreach token $tokens {
    set kind [string trimright $token *]
    if {$kind ne $token} {
      if {$left($kind) <= 0} {
        continue
      }
      incr left($kind) -1
    }
    lappend kept $kind
  }
  return $kept
}

# ----------------------------------------------------------------------------
# South: scan, test and the clock pads at the centre
# ----------------------------------------------------------------------------

set south [share {
  IOVDD* VDD* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  test_mode scan_en VSS* clk_core clk_lnk VDD* rst_n
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] VSS* IOVSS*
} [list VDD $side_pairs VSS $side_pairs IOVDD $south_io IOVSS $south_io]]
place_side IO_SOUTH $die_width $south [spread [llength $south]]

# ----------------------------------------------------------------------------
# West: sample interface facing band B
# ----------------------------------------------------------------------------

# Band B lies about the middle of the core height.
set samples {samp_q[1] samp_q[0] clk_samp samp_i[1] samp_i[0] rst_samp_n}
set west_fractions [cluster [llength $samples] 0.5 $die_height [expr {$pad_width + 10}]]
if {$side_pairs == 1} {
  set west_supplies {VDD VSS}
  lappend west_fractions 0.15 0.85
} else {
  set west_supplies {VDD VSS VSS VDD}
  lappend west_fractions 0.10 0.20 0.80 0.90
}
place_side IO_WEST $die_height [concat $samples $west_supplies] $west_fractions

# ----------------------------------------------------------------------------
# East: host link spanning the side
# ----------------------------------------------------------------------------

set east {
  lnk_rxd[0] lnk_rxd[1] lnk_rxd[2] lnk_rxd[3] lnk_rxd[4] VDD lnk_rxd[5]
  lnk_rxd[6] lnk_rxd[7] lnk_rx_valid lnk_rx_ready IOVDD VSS lnk_tx_valid
  lnk_txd[0] lnk_txd[1] lnk_txd[2] IOVSS lnk_txd[3] lnk_txd[4] lnk_txd[5]
  lnk_txd[6] lnk_txd[7]
}
# A shorter die gives the east side its own order (TRK_EAST_PADS). The core
# supplies it leaves out go north with the rest.
if {[info exists ::env(TRK_EAST_PADS)]} {
  set east $::env(TRK_EAST_PADS)
}
place_side IO_EAST $die_height $east [spread [llength $east]]

# ----------------------------------------------------------------------------
# North: the remaining supplies
# ----------------------------------------------------------------------------

foreach kind {VDD VSS IOVDD IOVSS} {
  set left($kind) [llength $supply_pool($kind)]
}
set north {}
while {$left(VDD) + $left(VSS) + $left(IOVDD) + $left(IOVSS) > 0} {
  foreach kind {VDD VSS VDD VSS IOVDD IOVSS} {
    if {$left($kind) > 0} {
      lappend north $kind
      incr left($kind) -1
    }
  }
}
place_side IO_NORTH $die_width $north [spread [llength $north]]

if {[array size signal_pad]} {
  utl::error FLW 904 "Pads left out of the ring: [array names signal_pad]"
}

# ----------------------------------------------------------------------------
# Corners, fillers and bond pads
# ----------------------------------------------------------------------------

place_corners sg13g2_Corner

# Every gap, and so every side of a supply pad, gets an I/O filler.
set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}

connect_by_abutment

# The command matches names as patterns, and escaped brackets do not match.
set pad_patterns [lmap name $pad_names {string map {"\\\[" ? "\\\]" ?} $name}]
place_bondpad -bond $::env(IO_BONDPAD_NAME) $pad_patterns -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]

remove_io_rows

}
