.. ===========================================================================
.. r03-route.rst : clock wires on Metal4 and Metal5, first routed GDS
.. ===========================================================================

r03-route
=========

The frozen RTL (commit e1c528e) in the fixed outline, from the placement of
the CI layout run, through the clock tree and global routing in
``build/trk`` and ``build/trk3`` (6 threads) and detailed routing in
``build/trk3`` (8 threads). Two causes found in r02 were fixed before the
run: Metal4 over the SRAMs is closed to signals, and clock nets are routed
and estimated on Metal4 and Metal5.

Clock estimate against routing
------------------------------

In r02 global routing repaired 850 new hold misses (its RSZ-0032 line
reports only the last of five passes, 21). The register clock arrivals of
r02's final database, with wires estimated from the placement and from the
global routes, showed why. The stock estimate gives clock wires 2.49 ohm/um,
about Metal2, while the global router put the chip-wide register tree on
upper layers. That tree then came out 0.5 ns faster than the estimate
against which the tree builder had balanced it and the tree's repair had
fixed hold, while the engine and loop-unit trees, which are local, changed
by 0.2 ns.

The table gives the mean arrival of each tree's registers at the fast
corner, in ns.

==============  ==========  ===========  ==========  ===========
Tree            r02, estim  r02, routed  r03, estim  r03, routed
==============  ==========  ===========  ==========  ===========
Register tree   1.485       0.991        1.456       1.282
Engine 0        1.380       1.197        1.392       1.224
Engine 3        1.324       1.140        1.332       1.179
Loop unit       1.514       1.323        1.505       1.328
==============  ==========  ===========  ==========  ===========

With ``set_routing_layers -clock Metal4-Metal5`` and ``set_wire_rc -clock
-layers {Metal4 Metal5}`` before the tree, every tree moves by 0.15 to
0.18 ns from estimate to route, and the spread of the tree means after
global routing fell from 0.33 to 0.15 ns.

Global routing
--------------

With the Metal4 keep-out and the old clock estimate (``build/trk``), global
routing stopped with two overflows of one track on Metal5 at x = 1,375 um,
where band B's north window meets the spine::

    Metal5         1306096         91672            7.02%             1 /  0 /  2
    [ERROR GRT-0116] Global routing finished with congestion.

With the clock fix as well (``build/trk3``) it ended clean::

    Metal2          837569        205011           24.48%             0 /  0 /  0
    Metal3         1131548        258588           22.85%             0 /  0 /  0
    Metal4          985522         81292            8.25%             0 /  0 /  0
    Metal5         1306096         96976            7.42%             0 /  0 /  0
    TopMetal1       185614          5592            3.01%             0 /  0 /  0

A third run (``build/trk4``) made the keep-out before global placement, as
``flow/sram_keepout.tcl`` now does, so that the placer sees it. Its
placement, tree and global route gave the same figures to the last digit
as ``build/trk3``, so the committed flow reproduces this run, and it was
stopped.

=================================  ===========================  ==========
Figure                             Value                        r02
=================================  ===========================  ==========
Hold buffers from the tree         305                          508
Setup after the tree, estimated    WNS +0.17 ns                 -0.03 ns
Setup at global route, unrepaired  WNS -2.85 ns, 294 endpoints  -
Hold at global route, unrepaired   -0.57 ns, 476 endpoints      -0.77 ns, 803
Hold buffers at global route       323 (hold then met)          850 (missed)
After repair and antennas          WNS -0.19 ns, TNS -0.80 ns   -0.16, -2.22
Antenna repair                     677, 77, 16, 1, 0            691 to 0
SRAM clock pins, slow              1.41 to 1.51 ns              0.84 to 0.96
Register tree mean, slow           2.80 ns                      2.52 ns
=================================  ===========================  ==========

The unrepaired setup misses at global routing were the link receive FIFO's
read paths into ``lnk_proto`` (a crossing held to 7.5 ns by
``set_max_delay``), slowed by long wires from the east pads. Repair left
-0.19 ns on the same paths.

Detailed routing without the keep-out
-------------------------------------

The first detailed route ran on ``build/trk3``'s global route, which had
neither the keep-out (the obstruction had been moved to a stage that this
database had passed) nor the new tracks. The markers after each pass, on 8
threads::

    38751  22315  19388  2074  1005  890  849  839

Of the 890 markers at pass 5, 834 lay over the loop SRAM: 448 on Metal4
(215 shorts with VSS and 129 with VDD, at its north and south edges), 246
on TopMetal1 (spacing between signal wires), 111 on Metal5. The global
router had 985,522 tracks of Metal4 both with and without an obstruction
over every SRAM, so it does not derate its capacity for an obstruction over
a macro. The technology LEF puts TopMetal1 tracks 2.28 um apart, while the
layer's width and spacing are 1.64 um each, so neighbouring tracks cannot
both be used.

The run was stopped and run again with the routing ended after pass 8, to
reach a database for sign-off. After pass 8 (839 markers) the flow's
antenna repair inserted diodes for 161 violations and routed again, which
ended at 1,928 markers, and a third round after 10 more violations started
at 3,339. That run was stopped too.

Detailed routing with the keep-out and TopMetal1 tracks
-------------------------------------------------------

Commit ad18761 closes Metal4 over the loop SRAM for the detailed router (an
obstruction) and for the global router (a region adjustment of 1.0), and
sets the TopMetal1 tracks to 3.28 um. The global-route hook re-makes the
tracks and keep-outs, so ``build/trk5`` restarted from ``build/trk3``'s
clock tree. Global routing ended with no overflow, WNS -0.14 ns and TNS
-0.95 ns after repair, one hold endpoint left at -0.044 ns (a scan input
of ``lnk_proto``), and antennas 646, 64, 17, 0. TopMetal1 demand fell from
5,592 to 3,627 tracks.

Detailed routing on 6 threads gave::

    40076  23122  21013  1734  873

and after pass 4 no marker was left on TopMetal1 and 121 on Metal4, against
about 1,000 there in the first run. Metal2 (535) and Metal3 (143) now hold
most of them::

    Viol/Layer      Metal2 Metal3 Metal4   Via4 Metal5
    Metal Spacing      201      8     25      0      5
    Short              334    135     96      1     68

That run was stopped for time and run again on 14 threads, ended after pass
5 and without the flow's antenna rounds after detailed routing, so that a
routed database reaches sign-off (``DETAILED_ROUTE_END_ITERATION=5
SKIP_ANTENNA_REPAIR_POST_DRT=1`` on the command line, not committed). The
passes gave the same counts as on 6 threads and ended at 444 markers::

    Viol/Layer      Metal2 Metal3 Metal4 Metal5
    Metal Spacing       85      3     14      4
    Short              131     74     43     90

Of the 444, 433 lie at x = 1,300 to 1,400 um and y = 1,300 to 1,500 um,
where the closed loop SRAM meets the spine: traffic of band B's east half
that crossed the SRAM before now turns round its west end in one window.
The remedy is in the floorplan (a channel at the SRAM's west end, or the
SRAM out of the middle of band B), not in the router's settings.

CI from a clean clone
---------------------

``make ci`` in a fresh clone of commit ac99305, with an empty home folder,
while detailed routing ran beside it on 14 threads: model self-test, then
lock (not applicable outside the project's checkout), design, bench (17
items), coverage and mutants, and the flow through global placement, the
floorplan check and ``signoff --early`` all passed, in 19 min 30 s.

Whole sign-off on the routed database
-------------------------------------

``signoff run signoff/trk.toml -D build=build/trk5 -j 14`` on the GDS with
seal ring and fill. Checks that passed: lock, design, size, structure,
bench, crossings, coverage, equiv, placement, parasitics, corners, grid,
gatesim, macros, exceptions, constrained, sdc, mutants, power, ir, rtl.
Checks that failed: antenna (0 of 1), electrical (7 of 19), slack (32 of
39), clocks (20 of 22), routing (3 of 13: 157 shorts, Metal2 119, Metal3
69, Metal4 40, Metal5 88 rule markers, 42 nets on TopMetal2 at the pads),
lvs (24 of 25). DRC had not finished when the session ended, so the run
has no verdict line. Own checks on the same database: hold buffers 0.91%
(607 cells) PASS, revision B candidates 1.09% PASS (774 pins beyond 1.2 ns
at the slow corner), scan shift on all six chains PASS, four-state
simulation PASS; the floorplan check crashed inside openroad on
6_final.odb after five items passed.
