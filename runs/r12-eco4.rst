.. ===========================================================================
.. r12-eco4.rst : repair round 4 with path buffers sized up, the signed-off layout
.. ===========================================================================

r12-eco4
========

Round 4 of the repair stage (variant ``eco4``, commit e31ac7d) on round
3's routed database (r11) with sign-off's extraction of round 3; 12
threads. ``make signoff`` and ``signoff/trk.toml`` read this variant.

Reason: in r10 and r11 the timer's setup repair, limited to resizing and
pin swaps so that nets keep their extraction, sized no buffer on the loop
unit's failing paths, whose delay sits in long nets on sg13g2_buf_1 and
_2 placement buffers (302 and 242 fF on r11's worst path). The new step,
on from round 4, sizes up a step every buffer on a setup path under the
stage's 0.05 ns margin whose net carries over 40 fF, and times again, up
to four passes. Rounds 1 to 3 run with the step off, as in r10 and r11.

The stage
---------

======================================  ======================================
Step                                    Result in the stage's own timing
======================================  ======================================
r11 read with its extraction            setup -0.0660 ns (TNS -0.1355),
                                        hold +0.0498 ns (equal to sign-off's)
design rules                            only the 16 pads fail; nothing to do
path buffers, pass 1                    4 paths under 0.05 ns, 13 buffers
                                        sized up
path buffers, pass 2                    no path under 0.05 ns
setup repair                            nothing left; WNS +0.0559 ns
hold                                    1 buffer; +0.0503 ns
rerouted                                23 nets; 0 router markers, 0
                                        antenna violations
======================================  ======================================

Sign-off
--------

First ``--only parasitics,slack,electrical,clocks,antenna``: setup
+0.0579 ns and hold +0.0503 ns over both modes and three corners, the
clocks and antenna checks pass, and electrical fails only on the 16
output bond pads (the ``tool:`` row). Then every check but DRC and the
function group (``-j 6``, 29 minutes):

============  ==============  ================================================
Check         Items passed    Result
============  ==============  ================================================
slack         39 of 39        setup +0.0579 ns, hold +0.0503 ns
clocks        22 of 22        clock slew 72.6 ps
electrical    13 of 19        only the 16 output bond pads (``tool:`` row)
routing       5 of 6          top_layer, the bond pad ports (``tool:`` row)
lvs           25 of 25        pass
ir            2 of 2          0.39% (4.6 mV) at 76.0 mW
others        pass            lock, design, size, structure, crossings,
                              equiv, placement, antenna, parasitics,
                              corners, exceptions, constrained, sdc, grid,
                              gatesim, macros, power, rtl
============  ==============  ================================================

Verdict: SIGNOFF PARTIAL (22 passed; open: routing, electrical; DRC and
the function group not run). Bench, coverage and mutants passed in r10's
whole run on the same RTL. 61,569 placed cells, 1,089,377 um2 of cell
area.

The project's checks on r12's final database all pass: the floorplan
check on the routed and final stages (utilization read from the base
flow's placement), hold buffers 1.50% (996 cells), revision B candidates
0.29% (no hold endpoint under 0.02 ns, 178 nets), scan shift through all
six chains, and the four-state reset simulation.

This is the fourth attempt at the loop unit's setup and the first to
close it: the flow alone (-1.227 ns, r08), the repair stage (-0.033 ns,
r09), repair in rounds by the timer's resizing (-0.038 and -0.066 ns, r10
and r11), and sizing the buffers of the failing paths (+0.058 ns).
