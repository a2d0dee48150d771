.. ===========================================================================
.. r16-revb.rst : revision B on the rebuilt revision A, signed off
.. ===========================================================================

r16-revb
========

Revision B was made by ``make revb`` (``flow/revb.tcl`` in rounds,
``flow/revb.mk``, 6 threads) from revision A's final layout of run
r14-rebuild (variant ``eco``, round ``eco3``), each round timed on
sign-off's extraction of its source under ``TRK_REV`` = B. The stage is
that of commit f1ffd19. Then the whole ``signoff run
signoff/trk_revb.toml --record`` (``-j 7``) and the project's own checks
ran on its final layout (variant ``revb``, round ``revb2``).

The stage
---------

Under revision B's constraints, revision A's layout had hold slack
+0.033 ns (its +0.053 ns less the 20 ps of added uncertainty) and 1,271
core pins over the stage's transition target of 0.72 ns (10% under 0.8 ns).
The table gives each round's own figures.

=====================================  ==============  ==============  ==========
Step                                   Round 1         Round 2         Round 3
=====================================  ==============  ==============  ==========
Setup at the start (extraction), ns    +0.0610         +0.0673         +0.0661
Hold at the start (60 ps), ns          +0.0329         +0.0259         +0.0327
Pins over 0.72 ns, pads aside          1,271           3               0
Drivers resized in place               237             9               -
Drivers without room to grow           163             12              -
Buffers past the largest drive         315             17              -
Hold buffers                           6               5               -
Nets rerouted                          1,331           70              -
Total added, resized (of 60,960)       321, 237        343, 246        met
=====================================  ==============  ==============  ==========

Round 3 found round 2's layout met (``met.rpt``: setup_slack_ns 0.06605,
hold_slack_ns 0.032668, rule_nets 0), so revision B is round 2. The 48 slew
and 16 capacitance pins left in the stage's count are the 16 output pads
and their bond pads, which face the board's 10 pF.

Every one of the 177 nets of revision A's candidate list
(``flow/revb_candidates.tcl`` on r14, slew between 0.8 and 1.2 ns; no
hold endpoint under 0.02 ns) was changed: 83 by resizing the driver, 89 by
buffering and 5 by both, read by comparing each listed net's driver and
sinks in the two final databases. The stage changed more than the list,
since it works down to 0.72 ns.

Sign-off
--------

The whole run (every check, DRC included, both modes, three corners; 3 h
9 min, 14:53 to 18:02, most of it DRC's first maximum deck) gave::

    SIGNOFF OPEN trk_revb (not signed off): 28 passed; open: routing,
    electrical; not applicable: rebuilt, levels, faults, record

Electrical and routing fail only on their ``tool:`` rows, the 16 output
bond pads (2.812 ns slow, 1.835 typical, 1.298 fast, against 0.8) and the
42 ports on the bond pads' TopMetal2. ``--record`` wrote its 15 figures
to ``runs/signoff.csv`` under the name ``trk_revb``.

==============  ==============  ===============================================
Check           Items passed    Result
==============  ==============  ===============================================
slack           39 of 39        setup +0.0661 ns, hold +0.0327 ns with 60 ps
goals           9 of 9          every setup goal at revision A's figure,
                                eco_cells_pct 0.955 (at most 3)
frozen          7 of 7          0 changes to clock tree, logic, ports, pins,
                                pin order, outline and placement; 343 cells
                                added, 246 resized, 0 moved, 0 removed,
                                2,097 nets rerouted
equiv, rtl      6 of 6 each     every point proved (see below)
clocks          22 of 22        clock-pin slew 78.0 ps at typical
electrical      13 of 19        only the 16 output bond pads (``tool:`` row)
routing         5 of 6          top_layer, the bond pad ports (``tool:`` row)
drc             3 of 3          no counted marker, 958 Pad.fR inside the pad
                                black boxes as in revision A, 11,304 s
lvs             25 of 25        pass
ir              2 of 2          VDD 0.387% (4.64 mV), VSS 0.299% at 76.1 mW
others          pass            lock, design, bench, coverage, mutants,
                                gatesim, size, structure, crossings,
                                placement, macros, grid, antenna, power,
                                parasitics, corners, sdc, constrained,
                                exceptions
==============  ==============  ===============================================

The stage also added 79 antenna diodes, which the frozen check does not
count as cells. Counted with them, revision B changed 668 of revision A's
61,592 placed cells (1.08%), against the 3% budget.

The project's checks on revision B's final database pass: the floorplan
check on its routed and final stages, hold buffers 1.52% of cell area
(1,022 cells), scan shift through all six chains, and the four-state reset
simulation.

Equivalence
-----------

Sign-off's ``equiv`` check compared revision B's final netlist with the
synthesized netlist, and its ``rtl`` check with the unchanged RTL, both by
proof. Their items::

    equiv  outputs    10 of 10 outputs proved equal to the synthesised netlist
    equiv  registers  8315 of 8315 registers' next states proved equal
    equiv  clocks     8314 of 8314 registers' clocks and edges proved equal
    equiv  resets     8314 of 8314 registers' resets and sets proved equal
    equiv  macros     3662 of 3662 macro inputs proved equal
    rtl    outputs    10 of 10 outputs proved equal to the RTL
    rtl    registers  9033 of 9033 registers' next states proved equal
    rtl    clocks     8879 of 8879 registers' clocks and edges proved equal
    rtl    resets     8879 of 8879 registers' resets and sets proved equal
    rtl    macros     3662 of 3662 macro inputs proved equal

Both checks' ``points.txt`` are empty (0 lines): no point rests on random
runs. Both compare the functional mode only (``scan_en`` and ``test_mode``
at 0), and the six scan outputs are not compared. The scan shift
simulation covers the chains on revision B's netlist.

Revision A against revision B
-----------------------------

The table compares revision A's whole run (r14-rebuild) with revision B's.
Worst core-pin transitions were read at the slow corner in the functional
mode on each run's extraction, pad pins aside; the rest are sign-off's.

==================================  =====================  =====================
Figure                              Revision A (r14)       Revision B (r16)
==================================  =====================  =====================
Hold uncertainty, max transition    0.04 ns, 1.2 ns        0.06 ns, 0.8 ns
Setup, func slow / typ / fast, ns   0.0610 / 2.9126 /      0.0661 / 2.9148 /
                                    4.4758                 4.5163
Setup, shift slow / typ / fast, ns  3.6088 / 6.5749 /      3.8673 / 6.8286 /
                                    8.0900                 8.2260
Hold, func slow / typ / fast, ns    0.0940 / 0.0723 /      0.0922 / 0.0593 /
                                    0.0529                 0.0327
Hold, shift slow / typ / fast, ns   0.0941 / 0.0723 /      0.0923 / 0.0592 /
                                    0.0530                 0.0327
Worst core-pin transition, slow     1.077 ns               0.724 ns
Core pins over the limit            0                      0
Clock-pin slew at typical           80.5 ps                78.0 ps
Hold buffers (own check)            1,011 cells, 1.52%     1,022 cells, 1.52%
Cells added, resized, moved         -                      343, 246, 0
Nets rerouted (sign-off)            -                      2,097
Placed cells                        61,592                 62,014
Cell area, um2                      1,089,979              1,099,207
DRC counted markers                 0                      0
LVS items                           25 of 25               25 of 25
IR drop VDD / VSS                   0.386% / 0.303%        0.387% / 0.299%
Power, mW                           76.03                  76.07
Verdict                             OPEN on the two        OPEN on the two
                                    ``tool:`` rows (r17)   ``tool:`` rows
==================================  =====================  =====================

Setup improved everywhere, most in shift mode, because the buffers and
larger drivers shortened the slow transitions. Hold lost about 20 ps at
the fast and typical corners, which is the added uncertainty.
