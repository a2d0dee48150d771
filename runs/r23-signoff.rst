.. ===========================================================================
.. r23-signoff.rst : revision B's whole sign-off on the mended RTL's layout
.. ===========================================================================

r23-signoff
===========

The build folder of r22-signoff was gone, so revision A's flow, its repair
stage and revision B's stage were built again from an empty folder with
``make revb`` on commit 7bbf63f (flow at 10 threads, repair rounds at 12,
revision B's rounds at 6). Revision B's whole sign-off then ran with
``--record`` and 6 jobs (``make signoff-run-revb``), with the own checks
of ``make signoff-b`` beside it. Nothing else ran on the machine of 15
cores and 47 GB, apart from one ``.ci/run`` during revision A's flow.

Rebuild
-------

Revision A's flow took 96 minutes (global placement 6 min 46 s, global
route 6 min 47 s, detailed route 1 h 3 min), its repair stage 78 minutes
(two rounds, a third finding the second met) and revision B's stage 93
minutes (three rounds, then the sizing rounds in func and shift). The
rounds print what r22-signoff's printed::

    [ECO] targets: setup -0.7280 ns, hold -0.0894 ns, core nets past a slew or capacitance limit: 118, clock pins past 0.15 ns: 61
    [ECO] targets: setup 0.1789 ns, hold -0.1202 ns, core nets past a slew or capacitance limit: 1, clock pins past 0.15 ns: 0
    [ECO] targets: setup 0.1914 ns, hold 0.0345 ns, core nets past a slew or capacitance limit: 0, clock pins past 0.15 ns: 0
    repair round 3: eco2 meets its targets, the stage ends
    [ECO] added 325, resized 265, moved 0, removed 0: 0.96% of 61205
    [ECO] endpoints within 0.02 ns of revision A's setup in func: 0
    [ECO] endpoints within 0.02 ns of revision A's setup in shift: 3
    revision B: revb_shift (variant revb)

Every database is byte-identical to the earlier runs':

=============================  ==========================================================================
File                           SHA-256, equal to r19-relayout's and r20-signoff's
=============================  ==========================================================================
A, base/3_3_place_gp.odb       c22b06d2e1d3c5b2ea3136cd07fb04efde3f8efcefb3747cdfbd16623148181f
A, base/5_route.odb            b1ab68e87ef4ec0b6565e1328705e8addd98b9dacab36b217f5b1a3861a7ce58
A, eco2/6_final.odb            be1b068c0083ff6abc6aed38b7608fdc37c0f3922856b735858031547b49a6ec
A, eco2/6_finished.gds         4cc0d49c979e4487b23e71b79942fc78bb954ab71691fe375ef73ef0cead725a
B, revb_shift/6_final.odb      cca521bed609c288fee8c3cf5c9018cdae7bb2ca8a6536888b5a175daa3adf55
B, revb_shift/6_finished.gds   1cfaadebf1885d2d91e2e7b7f65af7120f7a0e46ed9f844654fb733f733d63bd
=============================  ==========================================================================

Revision B's whole run
----------------------

The whole run started at 10:57 on variant ``revb`` (round
``revb_shift``).

By 11:57 every check but DRC, goals and record had ended, and all had
passed apart from the two items that stand as ``tool:`` rows::

    PASS  frozen       8 of 8 items passed, 285 s
    OPEN  electrical   13 of 19 items passed, 378 s
            fail slew/func/slow_1p08V_125C: 16 pins over; worst IO_BOND_pad_scan_out[1].pad/pad 2.812 ns (at most 0.8), ...
    PASS  slack        39 of 39 items passed, 382 s
    PASS  clocks       22 of 22 items passed, 568 s
    OPEN  routing      5 of 6 items passed, 755 s
            fail top_layer: 42 nets above TopMetal1: clk_core on TopMetal2 at 1260.000 105.000 um, ...
    PASS  ir           2 of 2 items passed, 827 s
    PASS  lvs          25 of 25 items passed, 2090 s
    PASS  gatesim      24 of 24 items passed, 2090 s
    PASS  rtl          6 of 6 items passed, 2544 s
    PASS  mutants      2 of 2 items passed, 2650 s

DRC was then in the extra rules' first and fifth groups, 48 minutes in.
The fifth group ended at 13:28. The first was still running at 14:05, when
the session's time ran out, so the run did not finish: it has no verdict,
its ``goals`` and ``record`` checks did not run, and ``runs/signoff.csv``
still holds r16-revb's figures under ``trk_revb``. The last layout of
revision B whose whole run finished is release 1.0's (commit 36bc4e1,
run r16-revb), which carries the three faults that the present RTL
mends.

The own checks of ``make signoff-b`` passed: the floorplan check on the
routed and final databases (56.12%, 61,393 routed nets on TopMetal1 or
below), hold buffers at 1.55% of the cell area (1,043 cells) and scan
shift through the six chains.

Continuous integration
----------------------

``.ci/run`` passed from a clean clone of commit 7bbf63f with an empty home
folder in 12 min 31 s, beside revision A's flow at 10 threads.
