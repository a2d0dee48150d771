.. ===========================================================================
.. integration.rst : chip integration notes for trk_chip
.. ===========================================================================

========================================
Reedbuck-TRK Integration Notes
========================================

1. Design
=========

``trk_chip`` is a complete die in IHP SG13G2, 2,520 x 2,794 um, with its
pad ring, bond pads, seal ring and density fill. Its function and packets
are given in the specification and its ports in the interface document. Two
revisions ship from one layout: revision A, and revision B, a hold and
transition ECO on it. The whole sign-off runs of revision A
(r20-signoff) and revision B (r23-signoff) passed every check except the
two items of section 9, which stand open as faults of the sign-off
command, so neither is signed off. The present flow rebuilds both layouts
byte for byte from an empty folder (run r23-signoff).

These notes describe the layouts of the present RTL (runs r19-relayout,
r20-signoff, r22-signoff and r23-signoff), which mends the loop update's scaling and ``LOOP_GAIN``
reset value, the capture of the gains per loop update, and the sample
side's restart (specification, sections 3.6 and 5.3). Releases 1.0
(commit 36bc4e1), 1.0.1 (ed8d06b) and 1.1 (929731f) carry the RTL from
before those fixes and are superseded.

2. Pad Ring and Bonding
=======================

2.1 Pad cells
-------------

The ring holds 70 pads from the kit's I/O library, one 70 um square bond
pad (``bondpad_70x70``) on each pad, and corner cells. Every gap in the ring,
and so both sides of every supply pad, is filled with I/O fillers. The pad
cells are listed below.

=====================  ============================================  =====
Cell                   Use                                           Count
=====================  ============================================  =====
sg13g2_IOPadIn         Clock, reset, sample, link and test inputs    26
sg13g2_IOPadOut16mA    Link and scan outputs                         16
sg13g2_IOPadVdd        Core supply                                   10
sg13g2_IOPadVss        Core ground                                   10
sg13g2_IOPadIOVdd      Pad supply                                    4
sg13g2_IOPadIOVss      Pad ground                                    4
=====================  ============================================  =====

The pad cells are 180 um deep and 80 um wide. The bond pads sit outside them,
and the seal ring is 70 um beyond the bond pads, so the ring takes 320 um
from the die edge. The bond wire lands on the bond pad's TopMetal2, where the
LEF view places each port.

2.2 Pad order
-------------

``flow/floorplan.tcl`` spreads the pads of each side evenly between the
corners, except the west side's sample pads, which stand at 90 um pitch
about mid-height. The tightest pitch is about 82 um, on the south side. The
order is given below, from west to east and from south to north.

=====  ==================================================================
Side   Pads in order
=====  ==================================================================
South  IOVDD, VDD, scan_in[0] to [5], test_mode, scan_en, VSS, clk_core,
       clk_lnk, VDD, rst_n, scan_out[0] to [5], VSS, IOVSS
West   VDD, VSS, samp_q[1], samp_q[0], clk_samp, samp_i[1], samp_i[0],
       rst_samp_n, VSS, VDD
East   lnk_rxd[0] to [4], VDD, lnk_rxd[5] to [7], lnk_rx_valid,
       lnk_rx_ready, IOVDD, VSS, lnk_tx_valid, lnk_txd[0] to [2], IOVSS,
       lnk_txd[3] to [7]
North  VDD, VSS, VDD, VSS, IOVDD, IOVSS, VDD, VSS, VDD, VSS, IOVDD, IOVSS,
       VDD, VSS
=====  ==================================================================

3. Ports and Board Loads
========================

Every input is timed with an ``sg13g2_buf_8`` standing for the board's
driver, and every output into 10 pF. Port delays are counted at the pins
against the clock in the table below (``constraints/trk.sdc``).

===================================  ========  ==================  ===================
Ports                                Clock     Input, ns           Output, ns
===================================  ========  ==================  ===================
samp_i, samp_q                       clk_samp  1.0 min, 10 max     -
lnk_rxd, lnk_rx_valid                clk_lnk   2.0 min, 10 max     -
lnk_rx_ready, lnk_txd, lnk_tx_valid  clk_lnk   -                   valid 12 after edge
scan_in, shift mode                  chain     1.0 min, 10 max     -
scan_out, shift mode                 chain     -                   valid 12 after edge
rst_n, rst_samp_n                    none      7.5 max, no hold    -
test_mode, scan_en                   static    -                   -
===================================  ========  ==================  ===================

A minimum input delay is the hold time that the board must give after the
clock edge at the pin. No output may carry more than 10 pF, into which the
output pads' edges exceed the core's 1.2 ns transition limit (section 5.2).
In the functional mode the scan outputs carry no data.

The host must take every byte that ``lnk_tx_valid`` marks, since the link has
no transmit backpressure. It must send no more than 128 register reads in any
500 us (interface description, section 3), because read answers go ahead of
the reports of a segment's last loop update and could otherwise push it into
the next segment's deadline margin.

4. Clocks and Resets
====================

The three clocks are mutually asynchronous and enter through plain input
pads. Their periods and uncertainties for revision A are given below, in ns.

==========  =====  ==========================  ======  =====  =====  =====
Clock       Side   Source                      Func    Shift  Setup  Hold
==========  =====  ==========================  ======  =====  =====  =====
clk_core    South  Core clock, 133 MHz         7.50    50     0.20   0.04
clk_samp    West   Forwarded, 40.92 MHz        24.43   50     0.70   0.04
clk_lnk     South  Host system clock, 50 MHz   20.00   50     0.60   0.04
==========  =====  ==========================  ======  =====  =====  =====

Revision B raises the hold uncertainty of every clock to 0.06 ns and keeps
the rest.

``rst_n`` resets all three domains. It is asserted asynchronously and
released through a two-stage synchronizer in each domain, so each domain
leaves reset on edges of its own clock. While it is low, ``lnk_rx_ready`` is
low and no link byte is taken.

``rst_samp_n`` restarts the sample domain alone (specification, section 3.6)
and sends the host an EVENT packet. The core's watchdog makes the same
restart when ``clk_samp`` delivers no sample word for 104 core cycles
(780 ns).

5. Supplies and IR Drop
=======================

5.1 Supplies
------------

Core and pad supplies are separate. Their pads are given below, with the
voltage range of the kit's corners. The core grid is described in the
specification, section 9.4.

=============  ===========  ============  ========================================
Supply         Pads         Volts         Distribution
=============  ===========  ============  ========================================
VDD, VSS       10 each      1.08 to 1.32  Core ring on TopMetal1 and TopMetal2
IOVDD, IOVSS   4 each       3.0 to 3.6    Pad ring, by abutment
=============  ===========  ============  ========================================

5.2 Figures of both revisions
------------------------------

The figures below were measured by sign-off on revision A's and revision
B's layouts (runs r20-signoff and r23-signoff).

====================================  ====================  ====================
Figure                                Revision A            Revision B
====================================  ====================  ====================
Power, workload at typical            75.7 mW               75.7 mW             
Static IR drop, VDD (limit 3%)        0.415% (4.98 mV)      0.415% (4.98 mV)
Static IR drop, VSS                   0.335% (4.02 mV)      0.337% (4.04 mV)
Setup slack, worst of modes, corners  +0.191 ns             +0.374 ns
Hold slack, worst of modes, corners   +0.035 ns (40 ps)     +0.031 ns (60 ps)
Core-pin transition, slow             none over 1.2 ns      none over 0.8 ns
Output pad transition into 10 pF      2.81 ns slow, 1.84    as revision A
                                      typical, 1.30 fast
Clock pin transition, typical         75.8 ps               within 150 ps
Placed cells                          61,803 (1,090,977     62,128
                                      um2)
====================================  ====================  ====================

6. Scan and Test Mode
=====================

Scan is full, with six chains stitched by location after placement. The
modes are set by two static pins, as below.

=====  =========  =======  ==================================================
Mode   test_mode  scan_en  Behaviour
=====  =========  =======  ==================================================
func   0          0        Normal operation
shift  1          1        Chains shift, every clock at 20 MHz
=====  =========  =======  ==================================================

In test mode the reset pins reach the flip-flops directly, the clock gates
are open, and the SRAM enables are held low, so the SRAMs are neither read
nor written. The chains are listed below.

======  ==========  ================================  ===============
Chain   Clock       Ports                             Flip-flops
======  ==========  ================================  ===============
0 to 3  clk_core    scan_in[0:3], scan_out[0:3]       1,982 or 1,983
4       clk_samp    scan_in[4], scan_out[4]           334
5       clk_lnk     scan_in[5], scan_out[5]           117
======  ==========  ================================  ===============

A shift starts with ``rst_n`` and ``rst_samp_n`` pulsed low in test mode,
which clears every flip-flop, as the bench of ``make scan-sim`` does on the
layout netlist with the three clocks from one source. Capture with
``scan_en`` low in test mode is neither timed nor simulated, and no run
record shows test patterns made for the chip.

7. SRAM Test Pins
=================

Each SRAM of the kit has a BIST port, which the wrappers ``sram_256x64``
and ``sram_64x64`` tie off, as listed below. No pad reaches it, so the
SRAMs cannot be tested through their BIST port on this chip.

==================================================  ========
SRAM pins                                           Tied to
==================================================  ========
A_BIST_EN, A_BIST_CLK, A_BIST_MEN, A_BIST_WEN,      0
A_BIST_REN
A_BIST_ADDR, A_BIST_DIN, A_BIST_BM                  all 0
A_BM                                                all 1
A_DLY                                               1
==================================================  ========

Synthesis maps the constants to the kit's tie cells, and the stock
floorplan stage gives each tied pin a tie cell of its own beside it. The
functional enables are gated low by ``test_mode``.

8. Rebuilding a Revision
========================

Each revision is rebuilt from a clean checkout as below.

========  ==================  ======================  =============================
Revision  Command             Sign-off configuration  Built from
========  ==================  ======================  =============================
A         ``make signoff``    signoff/trk.toml        RTL, through the whole flow
B         ``make revb``       signoff/trk_revb.toml   Revision A's routed database
========  ==================  ======================  =============================

Revision A runs the flow to GDS, the repair rounds on sign-off's extraction
(``flow/eco.mk``), sign-off and the project's checks. The flow's 10 threads
and the rounds' 12 must be kept, because a rebuild repeats only at a fixed
thread count (run r13).

Revision B is a hold and transition ECO made by ``flow/revb.tcl`` on
revision A's routed database. Its constraints differ only in a hold
uncertainty of 0.06 ns and a transition limit of 0.8 ns (``TRK_REV`` = B in
``constraints/trk.sdc``), and its changes must stay within 3% of revision
A's placed cells. After its rounds, ``flow/revb_ports.tcl`` sizes up cells
on any path whose setup fell below revision A's in a mode. Sign-off's
equivalence check proves the ECO's netlist against the RTL and revision
A's synthesized netlist in each whole run (runs r20-signoff and
r23-signoff).

``make handoff`` writes both revisions' views from their final databases
into ``build/trk/handoff/revA`` and ``revB``, as listed below, with a
``manifest.txt`` that gives each file's size and SHA-256. It never starts
the flow, and it fails unless every file exists, holds ``trk_chip`` and
matches the manifest.

===============================  ===============================================
File                             Contents
===============================  ===============================================
trk_chip.gds                     The GDS that sign-off read
trk_chip.lef                     Abstract, used layers blocked, bond pads as pins
trk_chip.v                       Netlist without physical-only cells
trk_chip_{slow,typ,fast}.lib     Timing model of the functional mode
trk_chip_{slow,typ,fast}.spef    Extraction, RC scaled 1.11 slow and 0.89 fast
trk_chip_{func,shift}.sdc        Constraints of the mode, clocks propagated
===============================  ===============================================

Clock arrivals in the SDC views are taken at the typical corner. The fast
corner pairs the cells' -40 C views with the SRAM's -55 C views, as in the
flow. Each timing model is written in a session of its own corner, and
without the board's driving cell, whose delay the model would otherwise add
to every input arc. The two revisions' timing models differ only in the
delays of the cells that revision B changed, because the model carries no
clock uncertainty. Revision B's hold uncertainty and transition limit are
in its SDC views.

The GDS is written without timestamps, so a rebuild of the same layout
gives the same file. The table gives the GDS checksums of the present
layouts (runs r20-signoff and r22-signoff). The SPEF views carry their
write date and differ between hand-offs.

==========  ===================================================================
Revision    trk_chip.gds, SHA-256
==========  ===================================================================
A           4cc0d49c979e4487b23e71b79942fc78bb954ab71691fe375ef73ef0cead725a
B           1cfaadebf1885d2d91e2e7b7f65af7120f7a0e46ed9f844654fb733f733d63bd
S           6c9b6b6c3b1a73a9719312d3575eb271a8fe1e046848bef0cdeb5f61e90d6cfd
==========  ===================================================================

9. Open Items
=============

The items below are open on both revisions.

- The 16 output bond pads exceed the transition limit into 10 pF (section
  5.2). Sign-off cannot list the bond pad pin, which has no Liberty, so the
  item stands as a fault of the command. The pads themselves are held to
  their delay tables.
- Sign-off's routing item counts the 42 signal ports on the bond pads'
  TopMetal2 as nets above TopMetal1, also a fault of the command. The
  floorplan check's routing-layers item stands in for it.
- The kit's deck reports 958 markers of the recommended rule Pad.fR inside
  the pad black boxes, where the I/O cells carry their pad metal 3 um from
  the bond pad rather than 7 um. Sign-off does not count them.
- The engines and the loop unit are not held to the plan's bands.
- Equivalence is proved in the functional mode only. Scan is covered by the
  shift simulation, and capture in test mode is neither timed nor simulated.

10. Derivative S
================

Derivative S is the same chip in a die of 2,520 x 2,382 um (6,002,640
um2), laid out anew at revision B's targets (specification, section 12).
Its ports, clocks, modes, port budgets, scan chains and SRAM test pins are
revision B's, and only the pad order of the east and north sides differs.
Like revisions A and B, it is not signed off (section 10.4).

10.1 Pad order and bonding
--------------------------

The ring holds the same 70 pads, bond pads and corner cells as revision A.
The east side holds the 19 link pads with IOVDD and IOVSS at 82.9 um
pitch, the tightest of the ring, and the core VDD and VSS that revision A
has there move north. The order is given below, from west to east and
from south to north.

=====  ==================================================================
Side   Pads in order
=====  ==================================================================
South  as revision A
West   as revision A
East   lnk_rxd[0] to [7], lnk_rx_valid, lnk_rx_ready, IOVDD,
       lnk_tx_valid, lnk_txd[0] to [2], IOVSS, lnk_txd[3] to [7]
North  VDD, VSS, VDD, VSS, IOVDD, IOVSS, VDD, VSS, VDD, VSS, IOVDD, IOVSS,
       VDD, VSS, VDD, VSS
=====  ==================================================================

10.2 Supplies and IR drop
-------------------------

The core ring is fed by ten VDD and ten VSS pads as in revision A, two
each on the west and south sides and six each on the north side. The
figures below were measured by sign-off on S's final layout (run
r22-signoff).

====================================  ==========================
Figure                                Derivative S
====================================  ==========================
Power, workload at typical            76.2 mW
Static IR drop, VDD (limit 3%)        0.56% (6.67 mV)
Static IR drop, VSS                   0.39% (4.63 mV)
Setup slack, worst of modes, corners  +0.108 ns
Hold slack, worst of modes, corners   +0.044 ns (60 ps)
Core-pin transition, slow             none over 0.8 ns
Output pad transition into 10 pF      as revision A
Clock pin transition, typical         within 150 ps
====================================  ==========================

10.3 Rebuilding S
-----------------

``make signoff-s`` runs S's flow to GDS (``flow/config_s.mk``, design
``trk_s`` in ``build/trk_s``, 8 threads), the repair stage's rounds (12
threads, with the global routes loaded first by ``flow/eco_routes.tcl``),
``signoff run signoff/trk_s.toml`` and the project's checks with S's
ranges. Single stages run as ``make s-STAGE`` (``s-grt``, ``s-eco``).
Its flow settings do not change revisions A and B, whose placement and
routed base were rebuilt byte-identical with them (run r18-release).
``make handoff`` writes S's views into ``build/trk/handoff/revS`` with
their manifest, beside revisions A and B, and the check passes on them.
Section 8 gives the GDS checksum.

10.4 Open items
---------------

S's whole sign-off run on its present layout (r22-signoff) passed every
check, clocks, DRC and LVS included, except the two items of section 9,
which stand for S too (rows ``trk_s:electrical`` and
``trk_s:routing:top_layer``).
