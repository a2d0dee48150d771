.. ===========================================================================
.. r22-signoff.rst : repair stage with the clock-pin step, S's whole run
.. ===========================================================================

r22-signoff
===========

This run finishes what r21-rebuild started on commit 534d0ef's flow, in
the build folder that r21-rebuild left: revision A's repair rounds and
revision B's stage (``make revb``, 12 and 6 threads), and derivative S's
repair stage with its whole sign-off run and own checks (``make signoff-s
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4``), side by side on the machine of
15 cores (2.0 GHz) and 47 GB.

Revision A
----------

Revision A's rounds with the clock-pin step end as r19-relayout's did.
The step finds no pin to buffer in any round, since every clock pin past
150 ps on the base layout is among the far sinks of round 1::

    [ECO] targets: setup -0.7280 ns, hold -0.0894 ns, core nets past a slew or capacitance limit: 118, clock pins past 0.15 ns: 61
    [ECO] nets rerouted: 872
    [ECO] targets: setup 0.1789 ns, hold -0.1202 ns, core nets past a slew or capacitance limit: 1, clock pins past 0.15 ns: 0
    [ECO] nets rerouted: 343
    [ECO] targets: setup 0.1914 ns, hold 0.0345 ns, core nets past a slew or capacitance limit: 0, clock pins past 0.15 ns: 0
    repair round 3: eco2 meets its targets, the stage ends

The final database and GDS are byte-identical to r19-relayout's, so
revision A's whole run of r20-signoff (SIGNOFF OPEN on the two ``tool:``
rows alone) stands for the present flow:

=========================  ==========================================================================
File                       SHA-256, equal to r19-relayout's
=========================  ==========================================================================
A, eco2/6_final.odb        be1b068c0083ff6abc6aed38b7608fdc37c0f3922856b735858031547b49a6ec
A, eco2/6_finished.gds     4cc0d49c979e4487b23e71b79942fc78bb954ab71691fe375ef73ef0cead725a
=========================  ==========================================================================

Derivative S's repair stage
---------------------------

S's stage now ends after two rounds (three in r20-signoff). Round 1 puts
the three clock pins past 150 ps at the slow corner on buffers of their
own, engine 1's ``next_car_rate[21]``, which failed the clocks check in
r20-signoff, among them::

    [ECO] targets: setup -0.4886 ns, hold -0.0634 ns, core nets past a slew or capacitance limit: 157, clock pins past 0.15 ns: 38
    [ECO] clock buffers for far sinks: 74, sinks moved onto them: 123
    [ECO] clock buffers for clock pins past 0.15 ns: 3, sinks moved onto them: 3
    [ECO] nets rerouted: 1047
    [ECO] targets: setup -0.0231 ns, hold -0.0650 ns, core nets past a slew or capacitance limit: 5, clock pins past 0.15 ns: 0
    [ECO] nets rerouted: 108
    [ECO] targets: setup 0.1083 ns, hold 0.0436 ns, core nets past a slew or capacitance limit: 0, clock pins past 0.15 ns: 0
    repair round 3: eco2 meets its targets, the stage ends

Each round's detailed route ended with no marker. The first whole run on
this layout failed its clocks check only on the stale pending row::

    FAIL  clocks       22 of 23 items passed, 1456 s
            fail pending/*: nothing fails under the pending row trk_s:clocks: remove the row

It was stopped, the row ``trk_s:clocks`` was removed (commit c2c8561), and
the run was started again. That run reads::

    PASS  clocks       22 of 22 items passed, 1221 s
    PASS  slack        39 of 39 items passed, 957 s
    PASS  lvs          25 of 25 items passed, 3301 s
    OPEN  electrical   13 of 19 items passed, 949 s
    OPEN  routing      5 of 6 items passed, 6130 s
    PASS  drc          3 of 3 items passed, 13220 s
    SIGNOFF OPEN trk_s (not signed off): 27 passed; open: routing, electrical; not applicable: frozen, rebuilt, levels, faults, record

The two open items are the ``tool:`` rows that S shares with revisions A
and B (16 output bond pads at 2.812 ns slow into 10 pF, and the 42 ports
on the bond pads' TopMetal2). Every other check passed. DRC took 3 h 40
min, of which the extra rules' first group ran over 2 h 30 min alone.
``make signoff-s``'s own checks then passed: the floorplan check on the
five base stages and on the routed and final databases (70.25%), the hold
buffers after the tree (1.01%, 676 cells) and at the end (1.53%, 1,033),
every density window at placement, after the tree and at the end
(highest 0.737), scan shift through the six chains, and the four-state
reset simulation (538 edges, none with an unknown output). The run wrote
S's figures to ``runs/signoff.csv``.

The slack and IR drop figures below are read from the run's own reports
(``timing/*/*/sta.tsv``, ``ir/*.log``), and power from its recorded
figures.

=====================================  ==================  ==================
Figure                                 r20-signoff         r22-signoff
=====================================  ==================  ==================
Repair rounds                          3                   2
Setup, func slow                       +0.1140 ns          +0.1083 ns
Setup, shift slow (lowest)             2.977 ns            2.997 ns
Hold, worst (60 ps)                    +0.0530 ns          +0.0436 ns
Clock-pin slew, typical                201.95 ps (1 pin)   within 150 ps
Static IR drop, VDD and VSS            0.555%, 0.386%      0.56%, 0.39%
Power, workload at typical             76.12 mW            76.16 mW
Hold buffers at the end                1.52% (1,027)       1.53% (1,033)
Highest density window, final          0.737               0.737
DRC, LVS                               0, 25 of 25         0, 25 of 25
=====================================  ==================  ==================

S's final database and GDS:

=========================  ==========================================================================
File                       SHA-256
=========================  ==========================================================================
S, eco2/6_final.odb        e06de4b3767c0e9ca1cf780e39e2cf841153f12f9da512b203aa1016ea217cbb
S, eco2/6_finished.gds     6c9b6b6c3b1a73a9719312d3575eb271a8fe1e046848bef0cdeb5f61e90d6cfd
=========================  ==========================================================================

Revision B
----------

Revision B's stage ran on revision A's final database: three rounds of
``flow/revb.tcl`` and one sizing round a mode (``revb_func``,
``revb_shift``). Its final database and GDS are byte-identical to
r20-signoff's:

=============================  ==========================================================================
File                           SHA-256, equal to r20-signoff's
=============================  ==========================================================================
B, revb_shift/6_final.odb      cca521bed609c288fee8c3cf5c9018cdae7bb2ca8a6536888b5a175daa3adf55
B, revb_shift/6_finished.gds   1cfaadebf1885d2d91e2e7b7f65af7120f7a0e46ed9f844654fb733f733d63bd
=============================  ==========================================================================

So the checks of r20-signoff's unfinished run of revision B (26 passed,
the two ``tool:`` rows open) are of this layout. Its whole run was not
started again here, since its DRC alone would not have ended within the
session on this machine.

Hand-off
--------

``make handoff`` (4 jobs, beside S's DRC) wrote the views of all three
layouts and checked them: 36 files passed, each with its manifest entry.
The hand-off GDS files are those of the tables above.

Not run
-------

Revision B's whole run did not run, so revision B still has no verdict.
