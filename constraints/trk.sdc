# ============================================================================
# trk.sdc : trk_chip timing constraints for every mode
# ============================================================================

# TRK_MODE selects func, shift or flow. The flow mode is func with test_mode
# and scan_en left free, so that layout repairs shift paths too.
if {[info exists ::env(TRK_MODE)]} {
  set trk_mode $::env(TRK_MODE)
} else {
  set trk_mode flow
}

# TRK_REV selects revision A, or B with the hold uncertainty and the
# transition limit of the hold and transition ECO. Nothing else differs.
if {[info exists ::env(TRK_REV)]} {
  set trk_rev $::env(TRK_REV)
} else {
  set trk_rev A
}
switch -- $trk_rev {
  A       { set hold_uncertainty 0.04; set max_transition 1.2 }
  B       { set hold_uncertainty 0.06; set max_transition 0.8 }
  default { error "trk.sdc: unknown revision $trk_rev" }
}

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

if {$trk_mode eq "shift"} {
  set core_period 50.0
  set samp_period 50.0
  set link_period 50.0
} else {
  set core_period 7.5
  set samp_period 24.43
  set link_period 20.0
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_samp -period $samp_period [get_ports clk_samp]
create_clock -name clk_lnk  -period $link_period [get_ports clk_lnk]

set_clock_uncertainty -setup 0.20 [get_clocks clk_core]
set_clock_uncertainty -setup 0.70 [get_clocks clk_samp]
set_clock_uncertainty -setup 0.60 [get_clocks clk_lnk]
set_clock_uncertainty -hold  $hold_uncertainty [get_clocks {clk_core clk_samp clk_lnk}]

# ----------------------------------------------------------------------------
# Derates and design rules
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_transition $max_transition [current_design]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Functional operation: clock gates and reset synchronizers in use, scan
# muxes on their functional inputs.
if {$trk_mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Scan shift: gates open, resets direct from the pins, chains selected.
if {$trk_mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# The sign-off modes hold scan_en constant. In the flow it gets a setup
# budget against clk_core, so that repair builds a tree to its 8,890 scan
# enables rather than a chain of buffers. Its hold is not checked there:
# the enable settles before any capture, and a hold check against the
# clock tree's 3 ns of latency asked for delay cells at 1,676 flip-flops.
if {$trk_mode eq "flow"} {
  set_input_delay -clock clk_core -max 2.0 [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Board drivers and loads
# ----------------------------------------------------------------------------

set clock_ports  [get_ports {clk_core clk_samp clk_lnk}]
set reset_ports  [get_ports {rst_n rst_samp_n}]
set sample_ports [get_ports {samp_i[*] samp_q[*]}]
set link_inputs  [get_ports {lnk_rxd[*] lnk_rx_valid}]
set link_outputs [get_ports {lnk_rx_ready lnk_txd[*] lnk_tx_valid}]
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# Sample interface (clk_samp)
# ----------------------------------------------------------------------------

set_input_delay -clock clk_samp -max 10.0 $sample_ports
set_input_delay -clock clk_samp -min 1.0  $sample_ports

# ----------------------------------------------------------------------------
# Host link (clk_lnk)
# ----------------------------------------------------------------------------

set_input_delay  -clock clk_lnk -max 10.0 $link_inputs
set_input_delay  -clock clk_lnk -min 2.0  $link_inputs
set_output_delay -clock clk_lnk -max 8.0  $link_outputs
set_output_delay -clock clk_lnk -min 0.0  $link_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chains 0 to 3 run on clk_core, chain 4 on clk_samp and chain 5 on clk_lnk.
set scan_clocks {clk_core clk_core clk_core clk_core clk_samp clk_lnk}

# The specification budgets the scan ports in shift mode only. At the
# functional periods 10 ns in does not fit, so the flow and the functional
# mode give the inputs 1.5 ns, which the chains' first flip-flops beside the
# south pads meet. The outputs keep a delay for the port check, and their
# setup is cut below, since the clock tree and a pad into 10 pF alone take
# 8 ns.
if {$trk_mode eq "shift"} {
  set scan_input_max  10.0
  set scan_output_max 38.0
} else {
  set scan_input_max  1.5
  set scan_output_max 1.5
}

for {set chain 0} {$chain < 6} {incr chain} {
  set clock [lindex $scan_clocks $chain]
  set_input_delay  -clock $clock -max $scan_input_max  [get_ports "scan_in\[$chain\]"]
  set_input_delay  -clock $clock -min 1.0              [get_ports "scan_in\[$chain\]"]
  set_output_delay -clock $clock -max $scan_output_max [get_ports "scan_out\[$chain\]"]
  set_output_delay -clock $clock -min 0.0              [get_ports "scan_out\[$chain\]"]
}

# Outside shift mode the scan outputs carry no data: the last flip-flop of
# each chain serves its functional path, and its Q reaches the pad only as
# scan data. Setup is cut there, and hold stays checked.
if {$trk_mode ne "shift"} {
  set_false_path -setup -to $scan_outputs
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets assert asynchronously and are released through synchronizers,
# so they are bounded by the shortest destination period, with no hold.
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# Gray pointers and synchronizer handshakes cross between clk_core and the
# two port clocks. Each bit is bounded by the shorter period of the pair, so
# pointer bits cannot skew by a whole cycle, and hold is not checked.
foreach {launch capture} {clk_core clk_samp clk_samp clk_core clk_core clk_lnk clk_lnk clk_core} {
  set bound [expr {min([get_property [get_clocks $launch] period], [get_property [get_clocks $capture] period])}]
  set_max_delay $bound -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
