# ============================================================================
# scan_replace.tcl : scan flip-flops in place of plain ones
# ============================================================================

# Hooks run inside a procedure, so the script keeps its state in a namespace.
namespace eval ::trk_scan {

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

set scan_en_net "NULL"
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPadIn [[$inst getMaster] getName]]} {
    continue
  }
  set pad_pin [$inst findITerm pad]
  if {[$pad_pin getNet] ne "NULL" && [[$pad_pin getNet] getName] eq "scan_en"} {
    set scan_en_net [[$inst findITerm p2c] getNet]
  }
}
if {$scan_en_net eq "NULL"} {
  utl::error FLW 921 "No pad with a core-side net reads port scan_en."
}

# ----------------------------------------------------------------------------
# Flip-flops before the swap
# ----------------------------------------------------------------------------

set kept_pins {D Q Q_N CLK RESET_B}
set plain_flops [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_dfrbpq?_\d+$} $master]} {
    continue
  }
  set pins [dict create]
  foreach pin $kept_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set pins $pin [[$iterm getNet] getName]
    }
  }
  dict set plain_flops [$inst getName] [list $master $pins]
}
if {![dict size $plain_flops]} {
  utl::error FLW 922 "No sg13g2_dfrbp or sg13g2_dfrbpq flip-flops to replace."
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# No chains are planned here. Stitching follows placement, and the plan
# command would add its own ports and mix the clocks.
set_dft_config -clock_mixing no_mix
scan_replace

# ----------------------------------------------------------------------------
# Check the swap
# ----------------------------------------------------------------------------

# Every flip-flop must come back as the scan cell of the same drive, with
# its clock, reset and data pins on the same nets, ties included.
dict for {name entry} $plain_flops {
  lassign $entry master pins
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 923 "Flip-flop $name is gone after the swap."
  }
  set twin [string map {sg13g2_ sg13g2_s} $master]
  if {[[$inst getMaster] getName] ne $twin} {
    utl::error FLW 924 "$name became [[$inst getMaster] getName], not $twin."
  }
  foreach pin $kept_pins {
    set iterm [$inst findITerm $pin]
    set net ""
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set net [[$iterm getNet] getName]
    }
    set before ""
    if {[dict exists $pins $pin]} {
      set before [dict get $pins $pin]
    }
    if {$net ne $before} {
      utl::error FLW 925 "$name pin $pin moved from '$before' to '$net' in the swap."
    }
  }
}

foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_dfrbpq?_\d+$} [[$inst getMaster] getName]]} {
    utl::error FLW 926 "Flip-flop [$inst getName] was not replaced."
  }
}

# ----------------------------------------------------------------------------
# Scan enable to every scan flip-flop
# ----------------------------------------------------------------------------

# SCD stays open until the chains are stitched after global placement.
set scan_flop_count 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SCE]
  if {[$enable getNet] ne "NULL"} {
    utl::error FLW 927 "[$inst getName] has SCE on [[$enable getNet] getName] before the scan enable is connected."
  }
  $enable connect $scan_en_net
  incr scan_flop_count
}

utl::info FLW 928 "Replaced [dict size $plain_flops] flip-flops, $scan_flop_count scan flip-flops on [$scan_en_net getName]."

}
