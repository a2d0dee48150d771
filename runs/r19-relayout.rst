.. ===========================================================================
.. r19-relayout.rst : layouts of the mended RTL, first session
.. ===========================================================================

r19-relayout
============

The RTL of commit 7ad5ed3 (run f05-function) changes revision A's logic,
so revision A, revision B's ECO on it and derivative S are laid out again
with the committed flows. Runs were started from an empty build folder on
a machine of 15 cores and 47 GB: ``make eco`` for revision A (flow 10
threads, repair rounds 12) and ``make s-eco`` for S (flow 8 threads, at a
lower priority), side by side, then ``make revb`` beside revision A's whole
sign-off. The RTL, constraints and flow hooks that the layouts read are
those of 7ad5ed3 and are unchanged at the commit that adds this record;
later commits change the bench, documents, ``design.json``'s bench list
and the Makefile's sign-off flags only. The flows started while
``design.json`` still listed the three new tests as runs of their own; the
flow reads only its file list, and ``make inputs-stamp`` for both designs
renewed the input stamps to the committed content, so a later checkout of
this commit keeps the built stages.

A first start of both flows, at commit 9fdbf68, was stopped at placement:
sign-off's crossings check on the placed database (``--only
crossings -D variant=base -D stage=3_3_place_gp``) failed the sample-side
run reset, whose first stage synthesis had merged with the run flag's own
catch flip-flop. Commit 7ad5ed3 took the flag from the second stage, and
the check passed on the new placement (8 of 8 items).

Revision A
----------

Synthesis gives 45,559 cells. Placement, clock tree and global route
repeat the earlier runs' form: no overflow on any layer (13.76% of the
routing resources used, 5,526,691 um of wire), and a flow estimate of
-0.08 ns setup at global route. The detailed router reached 0 violations
in 2,007 s, and the antenna loop repaired 190, then 12 violations, ending
with one for the repair stage. The flow took 97 minutes to the final
database and 6 more for the GDS, beside S's flow and the bench runs.

The repair stage ran two rounds, and the third round found the second
met::

    [ECO] targets: setup -0.7280 ns, hold -0.0894 ns, core nets past a slew or capacitance limit: 118
    [ECO] targets: setup 0.1789 ns, hold -0.1202 ns, core nets past a slew or capacitance limit: 1
    [ECO] targets: setup 0.1914 ns, hold 0.0345 ns, core nets past a slew or capacitance limit: 0
    repair round 3: eco2 meets its targets, the stage ends

==============================  ==================  ==================
Figure, sign-off's extraction   r14-rebuild (eco3)  r19-relayout (eco2)
==============================  ==================  ==================
Rounds with changes             3                   2
Setup, worst                    +0.0610 ns          +0.1914 ns
Hold, worst (40 ps)             +0.0529 ns          +0.0345 ns
Core nets past slew or load     0                   0
Clock buffers for far sinks     -                   77 (148 sinks)
Drivers resized, buffers added  -                   161, 26
Nets rerouted                   -                   872, then 343
==============================  ==================  ==================

The first round's 77 clock buffers for far sinks and 157 resized drivers
took the slew misses from 118 core nets to one, and the second round
repaired hold. The stage took 82 minutes beside S's routing.

The final database (variant ``eco``, round ``eco2``) and its GDS have
these SHA-256 checksums; the picture is ``runs/layout.png``
(``make layout-image``), in the colours of the README's picture.

=========================  ==========================================================================
File                       SHA-256
=========================  ==========================================================================
base/3_3_place_gp.odb      c22b06d2e1d3c5b2ea3136cd07fb04efde3f8efcefb3747cdfbd16623148181f
base/5_route.odb           b1ab68e87ef4ec0b6565e1328705e8addd98b9dacab36b217f5b1a3861a7ce58
eco2/6_final.odb           be1b068c0083ff6abc6aed38b7608fdc37c0f3922856b735858031547b49a6ec
eco2/6_finished.gds        4cc0d49c979e4487b23e71b79942fc78bb954ab71691fe375ef73ef0cead725a
=========================  ==========================================================================

Revision A's whole sign-off (``make signoff-run SIGNOFF_FLAGS=--record``,
8 jobs, beside revision B's rounds and S's repair stage) and its own checks
(the floorplan check on every base stage and on the routed and final
databases, the hold-buffer area, the revision B candidates, the scan shift
simulation and the four-state reset simulation, run side by side with it)
gave the following. When this record was committed, 25 checks had passed,
LVS (25 of 25), equivalence and rtl, slack (39 of 39), clocks, IR drop,
gatesim, bench and mutants among them, and the two ``tool:`` rows stood
open as in release 1.0.1 (electrical on the 16 output bond pads, 2.812 ns
slow, 1.835 typical and 1.298 fast; routing's top_layer). DRC was still
running, so the run had no verdict and its figures were not yet recorded.
Every own check passed: the floorplan check on all seven databases,
scan shift through all six chains (1,982, 1,982, 1,982, 1,983, 334 and
117 flip-flops), the hold-buffer area (1.55%, 1,030 cells, against 10%),
the revision B candidates and the four-state reset simulation (538 edges
after release, none with an unknown output).

Revision B and derivative S
---------------------------

Revision B's stage (``make revb``, 6 threads) ran its three rounds on
revision A's final database from 22:12 to 23:33. Its own reports, on
sign-off's extraction of each round's source::

    revb1  setup 0.1914 ns, hold 0.0145 ns (60 ps), 321 core nets over 0.8 ns; 303 added, 253 resized
    revb2  setup 0.3707 ns, hold 0.0270 ns, 1 core net over; 323 added, 263 resized in all
    revb3  setup 0.3802 ns, hold 0.0311 ns, 1 core net over, repaired; 0.96% added or resized, 0 moved

The stage ends at its third round, so the last repair is judged only by
sign-off. Sign-off on revision B's final database with ``--only
slack,electrical,frozen`` (own ``--out``, build/signoff/b-partial) gave::

    PASS  frozen       7 of 7 items passed, 103 s
    PASS  slack        39 of 39 items passed, 138 s
    figures: period_ns=7.5 setup_slack_ns=0.37417 hold_slack_ns=0.031182

Setup is +0.374 ns against revision A's +0.191 ns, hold +0.031 ns with
60 ps, and the clock tree, logic, pads and placement of revision A are
kept. The electrical check fails only on the 16 output bond pads (2.812 ns
slow, 1.835 typical, 1.298 fast), the ``tool:`` row that stands for
releases 1.0.1 and 1.1 too; every core pin is within 0.8 ns.

Derivative S's flow took 3 h 12 min at 8 threads and a lower priority. Its
detailed route reached 0 violations in 61 minutes, but the antenna loop's
first repair (160 violations, diodes inserted) left 5,858 violations to
route again, and that incremental route took about 70 minutes, with some
iterations near 28 minutes, before it reached 0; two more antenna rounds
(11 and 3) followed. d03-signoff's route on the RTL before the fixes had
no such delay. S's repair stage started at 22:19::

    [ECO] targets: setup -0.4886 ns, hold -0.0634 ns, core nets past a slew or capacitance limit: 157
    [ECO] targets: setup -0.0281 ns, hold 0.0044 ns, core nets past a slew or capacitance limit: 5
    [ECO] targets: setup -0.0138 ns, hold 0.0494 ns, core nets past a slew or capacitance limit: 0

Its third round was running when this record was written, and S's whole
sign-off has not been run.

Not done
--------

- the whole sign-off runs of revision B and derivative S, and S's own
  checks; the build folder keeps every finished stage, and the stages are
  kept by the content of their inputs;
- ``make handoff`` on the new layouts, so the hand-off checksums in the
  integration notes remain those of releases 1.0.1 and 1.1;
- ``runs/signoff.csv`` holds revision A's recorded figures of this run
  only if its whole run finished (above); B's and S's rows are those of
  r16-revb and d03-signoff.

Revision A's whole run, S's repair stage and whole run, revision B's
sizing round and whole run, and the hand-off followed in r20-signoff.
