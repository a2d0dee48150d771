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

The run ends::

    PASS  frozen       8 of 8 items passed, 285 s
    OPEN  electrical   13 of 19 items passed, 378 s
            fail slew/func/slow_1p08V_125C: 16 pins over; worst IO_BOND_pad_scan_out[1].pad/pad 2.812 ns (at most 0.8), ...
    PASS  slack        39 of 39 items passed, 382 s
    PASS  clocks       22 of 22 items passed, 568 s
    OPEN  routing      5 of 6 items passed, 755 s
            fail top_layer: 42 nets above TopMetal1: clk_core on TopMetal2 at 1260.000 105.000 um, ...
    PASS  lvs          25 of 25 items passed, 2090 s
    PASS  drc          3 of 3 items passed, 12076 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF OPEN trk_revb (not signed off): 28 passed; open: routing, electrical; not applicable: rebuilt, levels, faults, record

The two open items are the ``tool:`` rows that revision B shares with
revision A and derivative S: the 16 output bond pads into the 10 pF board
load (2.812 ns slow, 1.835 typical, 1.298 fast, against revision B's 0.8)
and the 42 signal ports on the bond pads' TopMetal2. With signoff 1.6d
they fail as in every earlier run, so both rows stay. Every other check
passed, the goals check among them, and the run wrote revision B's
figures to ``runs/signoff.csv`` in place of r16-revb's. DRC took
3 h 21 min, most of it in the extra rules' first and fifth groups; the run
ended at 14:17.

The own checks of ``make signoff-b`` ran beside it with the same commands
and passed: the floorplan check on the routed and final databases (56.12%
at placement, 61,393 routed nets on TopMetal1 or below), hold buffers at
1.55% of the cell area (1,043 cells) and scan shift through the six
chains.

The slack figures are read from the run's timing reports
(``timing/*/*/sta.tsv``) and equal r20-signoff's unfinished run of the
same layout. Revision A's are r20-signoff's, whose layout this run
repeats:

==================  ==================  ==================
Mode and corner     Revision A          Revision B
==================  ==================  ==================
func slow           +0.1914 ns          +0.3742 ns
func typical        3.0038 ns           3.0952 ns
func fast           4.5335 ns           4.5887 ns
shift slow          3.7230 ns           3.7245 ns
shift typical       6.7797 ns           6.7799 ns
shift fast          8.1956 ns           8.1991 ns
Hold, worst         +0.0345 ns (40 ps)  +0.0311 ns (60 ps)
==================  ==================  ==================

Static IR drop is 0.41% on VDD (4.98 mV) and 0.34% on VSS (4.04 mV)
(``ir/*.log``), and the workload power that the run recorded is
75.75 mW at the typical corner.

Continuous integration
----------------------

``.ci/run`` passed from a clean clone of commit 7bbf63f with an empty home
folder in 12 min 31 s, beside revision A's flow at 10 threads.
