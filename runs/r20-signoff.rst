.. ===========================================================================
.. r20-signoff.rst : whole sign-off of the mended RTL's three layouts
.. ===========================================================================

r20-signoff
===========

This run continues what r19-relayout started on the RTL of commit 7ad5ed3:
revision A's whole sign-off, derivative S's repair stage and whole
sign-off, and revision B's whole sign-off, which first needed a new step.
Each whole run was made with ``--record`` and 4 jobs, with the project's
own checks after it (``make signoff-a``, ``signoff-b``, ``signoff-s``).
The runs shared a machine of 15 cores and 47 GB, so S's run was held back
until revision A's had ended: with three runs side by side, 1 GB was left.

Revision A
----------

The whole run on r19-relayout's final database (variant ``eco``, round
``eco2``) ends::

    PASS  drc          3 of 3 items passed, 12736 s
    SIGNOFF OPEN trk (not signed off): 27 passed; open: routing, electrical; not applicable: frozen, rebuilt, levels, faults, record

The two open items are the ``tool:`` rows of every earlier run: the 16
output bond pads into the 10 pF board load (2.812 ns slow, 1.835 typical,
1.298 fast) and the 42 signal ports on the bond pads' TopMetal2. DRC took
3 h 32 min beside revision B's run. Every own check passed: the floorplan
check on the five base stages and on the routed and final databases, scan
shift through the six chains (1,982, 1,982, 1,982, 1,983, 334 and 117
flip-flops), hold buffers at 1.55% of the cell area (1,030 cells), the
revision B candidates (0.24% of 61,205 instances) and the four-state reset
simulation (538 edges, none with an unknown output).

The table compares the figures with release 1.0.1's revision A (run
r17-record), whose RTL was that before the fixes.

=====================================  ==================  ==================
Figure, sign-off                       r17-record          r20-signoff
=====================================  ==================  ==================
Setup, func slow                       +0.0610 ns          +0.1914 ns
Setup, func typical and fast           2.913, 4.476 ns     3.004, 4.533 ns
Setup, shift slow, typical, fast       3.609, 6.575,       3.723, 6.780,
                                       8.090 ns            8.196 ns
Hold, worst (40 ps)                    +0.0529 ns          +0.0345 ns
Static IR drop, VDD and VSS            0.386%, -           0.415%, 0.335%
Power, workload at typical             76.03 mW            75.72 mW
Clock-pin slew, typical                80.5 ps             75.8 ps
Synthesized cells                      45,240              45,518
Placed cells                           61,592              61,803
Wire                                   4,340,590 um        4,302,370 um
DRC, LVS                               0, 25 of 25         0, 25 of 25
=====================================  ==================  ==================

Derivative S's repair stage
---------------------------

S's third repair round crashed twice in the same place, at the sizer's
first cell swap, on r19-relayout's second round::

    [INFO RSZ-0094] Found 5 endpoints with setup violations.
    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
     4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin

Three sessions on the same input, stopped after setup repair, located it.
With ``set_debug_level RSZ repair_setup 3`` alone it crashed again. With
``grt::have_routes`` called before ``repair_timing`` it ran through: the
call loads the database's global routes into the router, whose callback
otherwise meets nets that it has not read. Loading them right after
``load_design`` served as well. S's rounds now run ``flow/eco_routes.tcl``,
which does that and then sources ``flow/eco.tcl`` (commit b295840).
Revision A's rounds keep ``flow/eco.tcl`` alone, so that their input
stamps and layouts stay as built; they never met the crash.

The stage was run again from round 1. Rounds 1 and 2 started from the
same figures as in r19-relayout and ended at the same ones, which is what
an unchanged result gives; their earlier databases had been overwritten,
so the checksums were not compared.

=====================================  ==========  ==========  ==========  ==========
Figure at the round's start            Round 1     Round 2     Round 3     Round 4
=====================================  ==========  ==========  ==========  ==========
Setup, ns                              -0.4886     -0.0281     -0.0138     +0.1140
Hold (60 ps), ns                       -0.0634     +0.0044     +0.0494     +0.0530
Core nets past a slew or load limit    157         5           0           0
Cells resized by setup repair          8           1           2           met
Hold buffers inserted                  133         17          1           met
Nets rerouted                          1,043       101         11          -
=====================================  ==========  ==========  ==========  ==========

Round 4 found round 3 met, so S is round ``eco3``.

Revision B
----------

Revision B's goals hold its setup to revision A's in each mode and at each
corner. They still gave r14-rebuild's figures, so they were set to this
run's revision A figures above, rounded down to 0.1 ps. Against them r19-
relayout's revision B (round ``revb3``, sign-off with ``--only``) fell
short at one endpoint, in shift mode at the fast corner::

    revision A  scan_out[5]  8.1956 ns   clkbuf_3_6_0_clk_lnk_pad/X  0.0538  0.7024
    revision B  scan_out[5]  8.1904 ns   clkbuf_3_6_0_clk_lnk_pad/X  0.0582  0.7066

The ECO changed no cell of that path. Its detailed route had slowed the
clk_lnk branch to the launching register by 5 ps, and an output port has
no capture clock that follows it. A new round after the ECO rounds,
``flow/revb_ports.tcl`` (commit 4aa2451), runs once in each mode on
sign-off's extraction, finds the endpoints within 20 ps of their goal at
the slow and fast corners, and sizes up data-path cells on them where the
cell fits in place or a neighbour can step aside. In func it found none.
In shift::

    [ECO] endpoints within 0.02 ns of revision A's setup in shift: 3
    [ECO]   slow scan_out[1] 3.7245 ns
    [ECO]   slow scan_out[3] 3.7264 ns
    [ECO]   fast scan_out[5] 8.1904 ns
    [ECO] _62445_ moved from 2019.36 to 2019.84 um to make room
    [ECO] u_core.u_lnk_if.rx_data_in\[1\]$_DFF_PN0_: sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2, scan_out[5] at fast 8.1904 to 8.2024 ns
    [ECO] wire28742: sg13g2_buf_16 kept out (fits 0, scan_out[5] 8.2024 to 8.1969 ns, hold 0.0312 ns)

The two slow-corner endpoints lie above revision A's figure, within the
margin; their launching registers are already at their family's largest
drive, so nothing was tried. The inverter that stepped one site east is
listed under ``[frozen]`` ``except`` with its reason, and the frozen check
then passed 8 of 8 items. Rounds 1 to 3 kept their input stamps.

Revision B's whole run on the result (variant ``revb``, round
``revb_shift``, started at 02:13) had passed 26 checks when this record
was committed, frozen (8 of 8), equiv, rtl, LVS (25 of 25), slack (39 of
39), clocks, IR drop, gatesim, bench and mutants among them, with only the
two ``tool:`` rows open (electrical on the 16 output bond pads, routing's
top_layer). DRC was still running: the longest deck had run 3 h 37 min
beside S's run, against 3 h 10 min for revision A's. So revision B's whole
run has no verdict, its ``goals`` and ``record`` checks did not run, and
``runs/signoff.csv`` still holds r16-revb's figures under ``trk_revb``.
Its slack figures already show the goals met:

==================  ==================  ==================  ==================
Mode and corner     Revision A          Revision B          Goal (A, rounded)
==================  ==================  ==================  ==================
func slow           +0.1914 ns          +0.3742 ns          0.1913
func typical        3.0038 ns           3.0952 ns           3.0038
func fast           4.5335 ns           4.5887 ns           4.5334
shift slow          3.7230 ns           3.7245 ns           3.7230
shift typical       6.7797 ns           6.7799 ns           6.7797
shift fast          8.1956 ns           8.1991 ns           8.1955
Hold, worst         +0.0345 ns (40 ps)  +0.0311 ns (60 ps)  -
==================  ==================  ==================  ==================

Sign-off's frozen check counts 325 cells added, 266 resized and one moved
to legalize, 0.96% of revision A's cells. Revision B's own checks ran
beside its run with the commands of ``make signoff-b``: the floorplan check
on the routed and final databases, hold buffers at 1.55% of the cell area
(1,043 cells), and scan shift through the six chains. All passed. IR drop
(from the run's own drop analysis) is 0.415% on VDD (4.98 mV) and 0.337%
on VSS (4.04 mV).

Derivative S
------------

S's whole run on round ``eco3`` ends::

    FAIL  clocks       20 of 22 items passed, 2614 s
            fail slew/func/typ_1p20V_25C: 201.95 ps (at most 150), u_core.engine[1].u_engine.next_car_rate[21]$_DFFE_PN0P_/CLK; 1 of 8380 pins over
    PASS  drc          3 of 3 items passed, 7368 s
    SIGNOFF FAIL trk_s (not signed off): 26 passed; failed: clocks; open: routing, electrical; not applicable: frozen, rebuilt, levels, faults, record

The two open items are the ``tool:`` rows that S shares with revisions A
and B. The clocks check fails on one register's clock pin, in func and
shift, which d03-signoff's layout of the earlier RTL did not have (76.3
ps there). A look at the final database shows the cause: the tree builder
hung that register and one more directly on ``clknet_5_31_0`` of engine
1's gated clock, a level-5 trunk net whose sg13g2_buf_16 at (1530.7,
1338.1) um also drives two leaf buffers 330 um north, an sg13g2_inv_8 and
a third leaf buffer. The register is 85 um from the driver. The repair
stage buffers only clock sinks beyond 150 um from their driver, and it
judges clock pins against the 0.8 ns transition limit at the slow corner,
not against the clocks check's 150 ps at the typical corner, so none of
its rounds saw the pin. The miss now stands in ``signoff/pending`` as
``trk_s:clocks``, with its figure. The fix is a typical-corner clock-pin
target and sink buffering in the repair stage, then S's rounds and whole
run again; there was no time left in this run for either.

=====================================  ==================  ==================
Figure, sign-off                       d03-signoff         r20-signoff
=====================================  ==================  ==================
Setup, func slow                       +0.2031 ns          +0.1140 ns
Setup, shift slow                      3.420 ns            2.977 ns
Hold, worst (60 ps)                    +0.0500 ns          +0.0530 ns
Static IR drop, VDD and VSS            0.535%, 0.413%      0.555%, 0.386%
Power, workload at typical             74.89 mW            76.12 mW
Clock-pin slew, typical                76.3 ps             201.95 ps (1 pin)
Hold buffers after the tree, at end    1.15%, 1.92%        1.01%, 1.52%
Highest density window, final          0.749               0.737
Starting utilization                   70.05%              70.25%
DRC, LVS                               0, 25 of 25         0, 25 of 25
=====================================  ==================  ==================

S's own checks ran beside its sign-off, with the commands of ``make
signoff-s``: the floorplan check on the five base stages and on the routed
and final databases (70.25%), the hold buffers after the tree (1.01%, 676
cells) and at the end (1.52%, 1,027), the density windows at placement,
after the tree and at the end (every one at or under 0.75, highest 0.737
at bank 1's data-out edge), and scan shift through the six chains. All
passed. The run took 2 h 6 min, its DRC 2 h 3 min, beside revision B's.

Hand-off
--------

``make handoff`` (2 jobs, beside the sign-off runs) wrote the views of all
three layouts and checked them: 36 files, each with its manifest entry.
The final databases and GDS files have these SHA-256 checksums.

=================================  ==========================================================================
File                               SHA-256
=================================  ==========================================================================
A, eco2/6_finished.gds             4cc0d49c979e4487b23e71b79942fc78bb954ab71691fe375ef73ef0cead725a
B, revb_shift/6_final.odb          cca521bed609c288fee8c3cf5c9018cdae7bb2ca8a6536888b5a175daa3adf55
B, revb_shift/6_finished.gds       1cfaadebf1885d2d91e2e7b7f65af7120f7a0e46ed9f844654fb733f733d63bd
S, base/3_3_place_gp.odb           7bc185f04ce91c5fe9824b828181265286b18ea893e685aa1df3d63a1d3ff02a
S, base/5_route.odb                d777f3ad648bd5056b521830208ac799db60eaa33d633c014b0b5b37cd65fa50
S, eco3/6_final.odb                11ff78a39d3fc5fae9216b8dcaa04f13ae686b20010961cea1daee6c0e18e1be
S, eco3/6_finished.gds             f15f5dd2606bdfdc7403e0dfe7304453a638bfc175967a77da8be86a60db4555
=================================  ==========================================================================

Revision A's database and GDS are r19-relayout's. The hand-off GDS of each
layout is the file above, copied.

``make wdata-slack`` on revision A's run gives the write-data paths into
the SRAMs (review row 20)::

    slow_1p08V_125C max slack 3.2869 ns from u_core.bank[8].u_bank.wdata_pin[31]$_DFF_PN0_/Q to u_core.bank[11].u_bank.u_sram.u_macro/A_DIN[31]
    slow_1p08V_125C min slack 0.8622 ns from u_core.bank[4].u_bank.wdata_pin[22]$_DFF_PN0_/Q to u_core.bank[4].u_bank.u_sram.u_macro/A_DIN[22]
    fast_1p32V_m40C max slack 5.6828 ns from u_core.bank[8].u_bank.wdata_pin[31]$_DFF_PN0_/Q to u_core.bank[11].u_bank.u_sram.u_macro/A_DIN[31]
    fast_1p32V_m40C min slack 0.4044 ns from u_core.bank[8].u_bank.wdata_pin[60]$_DFF_PN0_/Q to u_core.bank[8].u_bank.u_sram.u_macro/A_DIN[60]

Not done
--------

- Revision B's whole run was still in DRC when this record was committed,
  so it has no verdict, and its goals and record checks did not run.
- S's clock-pin miss (``trk_s:clocks``) is not repaired; S's repair stage,
  flow and whole run must be made again once the stage checks clock pins
  at the typical corner.
- Revision A's repair rounds do not load the global routes first. Whether
  they would repeat with ``flow/eco_routes.tcl`` was not tried.
- The sizing round checks hold only in the mode that it repairs. Its one
  change, a faster launching register in the link's receive path, is
  judged for func hold by sign-off alone.
- ``flow/revb_ports.tcl`` repeats revision B's routing steps from
  ``flow/revb.tcl``. Moving them into ``flow/eco_procs.tcl`` would change
  the input stamp of every round of both revisions and of S.
