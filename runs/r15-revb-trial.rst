.. ===========================================================================
.. r15-revb-trial.rst : revision B stage tried on run r12's layout
.. ===========================================================================

r15-revb-trial
==============

The revision B stage (``flow/revb.tcl``, ``flow/revb.mk``, configuration
``signoff/trk_revb.toml``) was tried on run r12's final layout (variant
``eco4``) with sign-off's extraction of it, before the rebuilt revision A
existed; 6 threads. The trial fixed the form of the stage. Its figures
are not revision B's: revision B is made from the rebuilt revision A
(run r16-revb).

Trials
------

Three trials were run. Each fixed a fault that the one before showed.

==========  ====================================================  ==================================================
Trial       Seen                                                  Change
==========  ====================================================  ==================================================
1           hold -0.029 ns at fast in both modes behind a new     nets with new pins get placement-estimated
            buffer after a flip-flop, whose old SPEF still        parasitics before the hold repair
            loaded the flip-flop with the whole wire
1           24 core pins over 0.8 ns; a fresh global route of     each touched net keeps its global route, or
            every net sent rerouted nets two to three times       takes the route of the net it was split from
            their length (``_25099_``: 336 to 942 um)
2           two untouched neighbour nets rerouted by the          rounds on a fresh extraction of each round's
            detailed router over their limits (0.895 ns; an       source, ending when the source meets the targets
            SRAM output at 73 fF against 64 fF)
3           round 3 found round 2's layout met                    adopted
==========  ====================================================  ==================================================

Trial 3
-------

Sign-off (``--only timing,frozen,placement,routing,antenna,goals`` and
``--only logic``; DRC, LVS and the function group not run) gave the
following slacks, in ns, against r12's.

==========  =================  =================  =================
Mode        Corner             Setup, r12 / B     Hold, B (60 ps)
==========  =================  =================  =================
func        slow               0.0579 / 0.0782    0.1025
func        typical            2.8736 / 2.9109    0.0740
func        fast               4.4585 / 4.4799    0.0316
shift       slow               3.5683 / 3.8646    0.1026
shift       typical            6.5388 / 6.7866    0.0740
shift       fast               8.0592 / 8.1910    0.0316
==========  =================  =================  =================

The worst core net was 0.725 ns. The frozen check passed on all seven
items with no exception: 349 cells added (341 sg13g2_buf_8, 8
sg13g2_dlygate4sd3_1) and 242 resized, none moved or removed, which is
0.96% of r12's placed cells. Sign-off counted 2,085 nets rerouted
against 1,395 touched by the stage. Equiv, rtl, structure and crossings
passed. Electrical failed only on the 16 output bond pads, and routing
only on top_layer, as in revision A.

All 178 nets of r12's candidate list (``flow/revb_candidates.tcl``) were
repaired, 87 by resizing and 91 by a buffer, to a worst of 0.651 ns. The
stage repaired more nets than the list names, since it works down to
0.72 ns (10% under the limit) in both modes.
