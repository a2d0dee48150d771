.. ===========================================================================
.. r16-revb.rst : revision B on the rebuilt revision A, signed off
.. ===========================================================================

r16-revb
========

Revision B was made by ``make revb`` (``flow/revb.tcl`` in rounds,
``flow/revb.mk``, 6 threads) from revision A's final layout of run
r14-rebuild (variant ``eco``, round ``eco3``), each round timed on
sign-off's extraction of its source under ``TRK_REV`` = B. The stage is
that of commit 17be1c1. Then the whole ``signoff run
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
Pins over 0.72 ns, pads aside         1,271           3               0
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

@@SIGNOFF@@

Equivalence
-----------

@@EQUIV@@

Revision A against revision B
-----------------------------

@@AB@@
