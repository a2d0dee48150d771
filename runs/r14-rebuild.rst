.. ===========================================================================
.. r14-rebuild.rst : revision A rebuilt from an empty build folder
.. ===========================================================================

r14-rebuild
===========

Revision A was rebuilt by ``make signoff`` from an empty build folder at
commit 442a884: the flow (10 threads), the repair stage as one rule
(``flow/eco.mk``, 12 threads, every round the same ``flow/eco.tcl`` with
path buffers on), seal ring and fill, then the whole ``signoff run
signoff/trk.toml`` (``-j 8``) and the project's own checks. Commits
1f59d23 to 17be1c1 touched documents, the hand-off and revision B only,
so the layout is that of 442a884.

The flow's routed database ``base/5_route.odb`` came out byte-identical
to run r08's, so r12 and r14 start from the same layout and differ only
in the repair rounds.

Repair rounds
-------------

Each round read sign-off's extraction of its source layout. Round 4 found
round 3's layout met on every target and wrote ``met.rpt`` without a
layout, so the stage ended there and variant ``eco`` is round 3
(``eco3``). The table gives each round's own figures.

=====================================  ===========  ===========  ===========
Step                                   Round 1      Round 2      Round 3
=====================================  ===========  ===========  ===========
Setup at the start (extraction), ns    -1.2273      -0.3145      +0.0428
Hold at the start, ns                  -0.0564      -0.1241      +0.0458
Core nets past slew or load            185          10           1
Far clock sinks buffered               165 on 92    none         none
Drivers resized a step (rules)         223          17           0
Buffers past the largest drive         33           7            1
Path buffers resized                   64           2            4
Setup repair (resizing, pin swaps)     5 cells, 1   7 cells, 1   none needed
Hold buffers                           154          116          1
Antenna diodes                         164          6            0
Nets rerouted                          1,210        328          10
Router markers, antenna violations     0, 0         0, 0         0, 0
=====================================  ===========  ===========  ===========

Round 4: ``targets: setup 0.0610 ns, hold 0.0529 ns, core nets past a
slew or capacitance limit: 0`` and ``targets met on the source layout: no
repair``.

With the path-buffer step on from round 1, the 64 buffers of the loop
unit's long placement nets were sized up before the first reroute, which
r12 did only in round 4. Round 1 therefore left setup at -0.315 ns
instead of r10's -0.043 ns. Its reroute of 1,210 nets (r10: 1,166)
opened 161 hold endpoints, which round 2 repaired with 116 buffers. The
stage then closed in three rounds instead of four.

Sign-off
--------

The whole run (every check, DRC included, both modes, three corners)
gave 27 checks passing. Its verdict was SIGNOFF FAIL on ``record`` alone,
since ``runs/signoff.csv`` did not exist. Electrical and routing failed
only on their ``tool:`` rows. The run was repeated with ``--record`` on
the same layout as r17-record, which gave SIGNOFF OPEN on those two rows
alone.

==============  ==============  ===============================================
Check           Items passed    Result
==============  ==============  ===============================================
slack           39 of 39        setup +0.0610 ns, hold +0.0529 ns
clocks          22 of 22        clock-pin slew 80.5 ps at typical
electrical      13 of 19        only the 16 output bond pads (``tool:`` row)
routing         5 of 6          top_layer, the bond pad ports (``tool:`` row)
drc             3 of 3          no counted marker, 10,831 s
lvs             25 of 25        434,840 instances, 61,864 nets, 46 ports
ir              2 of 2          VDD 0.386% (4.63 mV), VSS 0.303% at 76.0 mW
mutants         2 of 2          28 of 30 and 18 of 20 caught
others          pass            lock, design, bench, coverage, gatesim, size,
                                equiv, rtl, structure, crossings, placement,
                                macros, grid, antenna, power, parasitics,
                                corners, sdc, constrained, exceptions, levels,
                                goals, faults
==============  ==============  ===============================================

DRC ran the kit's decks on the GDS with seal ring and fill. Every deck
ended. Only the back-end deck reported markers, all of them the
recommended Pad.fR rule inside the pad cells, which sign-off reads as
black boxes and does not count.

=============  ===========  =============  =========================================
Deck           Minutes      Peak memory    Markers
=============  ===========  =============  =========================================
front           7           3.1 GB         0
back            8           2.5 GB         958 Pad.fR (566 Metal2, 70 each on
                                           Metal3 to TopMetal1, 112 TopMetal2)
wells           8           2.2 GB         0
density        13           1.6 GB         0
maximum, 0     170          5.1 GB         0
maximum, 1      12          1.4 GB         0
maximum, 2      14          2.5 GB         0
maximum, 3      13          1.9 GB         0
maximum, 4     118          2.6 GB         0
maximum, 5       9          3.6 GB         0
=============  ===========  =============  =========================================

Before and after
----------------

The table compares r14 with run r12 (commit e31ac7d, variant ``eco4``),
whose whole sign-off had not included DRC.

==================================  =====================  =====================
Figure                              r12-eco4               r14-rebuild
==================================  =====================  =====================
Setup, func slow / typ / fast, ns   0.0579 / 2.8736 /      0.0610 / 2.9126 /
                                    4.4585                 4.4758
Setup, shift slow / typ / fast, ns  3.5683 / 6.5388 /      3.6088 / 6.5749 /
                                    8.0592                 8.0900
Hold, func slow / typ / fast, ns    0.0965 / 0.0779 /      0.0940 / 0.0723 /
                                    0.0503                 0.0529
Hold, shift slow / typ / fast, ns   0.0966 / 0.0779 /      0.0941 / 0.0723 /
                                    0.0503                 0.0530
Core pins over slew or load         0                      0
Bond pad slew, slow, ns             2.812 (16 pins)        2.812 (16 pins)
Clock-pin slew at typical, ps       72.6                   80.5
Port skew, clk_lnk slow, ns         0.079                  0.094
Router markers, antenna             0, 0                   0, 0
DRC markers counted                 not run                0
LVS items                           25 of 25               25 of 25
IR drop VDD / VSS                   0.385% / 0.303%        0.386% / 0.303%
Hold buffers (own check)            996 cells, 1.50%       1,011 cells, 1.52%
Placed cells                        61,569                 61,592
Cell area, um2                      1,089,377              1,089,979
Wire length, um                     4,334,671              4,340,586
Power, mW                           76.03                  76.03
==================================  =====================  =====================

Every difference comes from the order of the repair steps. r14 sized the
path buffers in round 1 and rerouted 44 more nets there. Its rounds
added 271 hold buffers (154, 116 and 1) against r12's 256 (152, 103, 0
and 1), which is most of the 23 extra placed cells and 602 um2. The rest
are antenna diodes and design-rule buffers, which were not counted by
round in r12. The worst clock pin is the same register in both runs
(``u_core.u_lnk_proto.body[309]``), and its slew rose by 7.9 ps with the
reroute of its neighbourhood. The clk_lnk port register with the largest
skew moved from ``rx_taken`` to ``rx_data_in[7]``. Both figures stay well
inside their limits (150 ps and 0.6 ns).

The project's own checks on r14 all pass: the floorplan check on the
base and final databases, hold buffers 1.52%, revision B candidates
0.29% (177 nets, no hold endpoint under 0.02 ns), scan shift through all
six chains and the four-state reset simulation.

Time and memory
---------------

The flow took 90 minutes and the three rounds with their fill and GDS
132 minutes. The flow's largest stage was detailed routing at 4.8 GB.
The whole sign-off took 3 hours, most of it DRC's first maximum deck.
Its own process held 9.4 GB throughout, and with up to six decks running
at once the machine reached 28 GB, a revision B trial of 5.5 GB
included.
