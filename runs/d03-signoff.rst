.. ===========================================================================
.. d03-signoff.rst : derivative S routed, repaired and signed off
.. ===========================================================================

d03-signoff
===========

Derivative S was built on floorplan d02 (commit 360d9f4's flow settings,
``runs/d02-floorplan.rst``): ``make s-finish`` (8 threads) to the routed
and filled layout, then ``make s-eco``, the repair stage of revision A
(``flow/eco.tcl``, the same rule, 12 threads) under ``TRK_REV`` = B. The
whole ``signoff run signoff/trk_s.toml --record`` (``-j 8``) and the
project's own checks ran on the result (variant ``eco``, round ``eco3``).

Flow and repair
---------------

Detailed routing ended with 0 violations after the antenna rounds (64
minutes, against 43 for revision A's base on 10 threads). The table gives
each repair round's start on sign-off's extraction of its source.

=====================================  ==========  ==========  ==========  ==========
Figure                                 Round 1     Round 2     Round 3     Round 4
=====================================  ==========  ==========  ==========  ==========
Setup at the start, ns                 -0.6130     +0.2009     +0.2031     +0.2031
Hold at the start (60 ps), ns          -0.0923     -0.0664     -0.1528     +0.0500
Core nets past a slew or load limit    196         17          0           0
Hold buffers inserted                  99          189         2           met
Nets rerouted                          1,100       449         6           -
=====================================  ==========  ==========  ==========  ==========

Round 4 found round 3 met (``met.rpt``: setup 0.2031 ns, hold 0.0500 ns,
no rule nets), so S is round eco3. Revision A's base started 0.61 ns
further behind (-1.2273 ns) and needed the same number of rounds. Round
2's hold buffers were placed on estimated wires, and two endpoints fed by
an inverter that its design-rule repair had enlarged came out at -0.153
ns on the extraction; round 3 mended them with two buffers.

Sign-off
--------

The whole run ended with **SIGNOFF OPEN** on the two ``tool:`` items
that stand open for revisions A and B too (``signoff/pending``: the 16
output bond pads at 2.812 ns into 10 pF at the slow corner, and
top_layer's count of the 42 ports on the bond pads' TopMetal2). Its 27
other checks passed, the goals included (die area 6,002,640 um2 against
6,130,000), and ``--record`` wrote S's 14 figures to ``runs/signoff.csv``.
The run took 1 h 15 min 50 s on 8 jobs with the machine otherwise idle,
and its own process peaked at 10.5 GB.

::

    PASS  drc          3 of 3 items passed, 4545 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF OPEN trk_s (not signed off): 27 passed; open: routing, electrical

===============  =================  ===================================================
Check            Items              Figures
===============  =================  ===================================================
slack            39 of 39           setup +0.2031 ns, hold +0.0500 ns with 60 ps
equiv, rtl       6 of 6, 6 of 6     every point proved
lvs              25 of 25
clocks           22 of 22           clock-pin slew 76.3 ps at typical
ir               2 of 2             VDD 0.535% (6.42 mV), VSS 0.413% (4.95 mV)
electrical       13 of 19           the 16 output bond pads alone (``tool:`` row)
routing          5 of 6             top_layer alone (``tool:`` row)
gatesim, bench   24 of 24, 17 of 17
mutants          2 of 2
drc              3 of 3           0 counted (958 uncounted Pad.fR)
===============  =================  ===================================================

Every DRC deck ended without a counted marker. The back-end deck gives
the 958 Pad.fR markers inside the pad cells that sign-off does not count,
as for revisions A and B, and the density deck, the one that a smaller die
could change, is clean. The longest deck took 76 minutes, against 170 in
run r14-rebuild, which ran beside other work.

The project's own checks pass on S: the floorplan check at each base
stage and on the routed and final databases (utilization 70.05% in the
range 68 to 72%, core aspect 1.085, pads on their planned sides, six
chains, layers Metal2 to TopMetal1), hold buffers after the clock tree's
repair (758 cells, 1.15%) and at the end (1,294 cells, 1.92%), the
density windows at 3_place, 4_cts and 6_final (highest 0.749, the
transmit FIFO, on the final layout, against 0.75), scan shift through
all six chains, and the four-state reset simulation.

Revision B against S
--------------------

Figures are sign-off's, on each layout's own extraction, but for the
worst core-pin transition, which was read at the slow corner in the
functional mode with pad pins aside.

====================================  =======================  =======================
Figure                                Revision B (r16-revb)    Derivative S
====================================  =======================  =======================
Die, um                               2,520 x 2,794            2,520 x 2,382
Die area, um2                         7,040,880                6,002,640
Core area, um2                        3,654,180                2,920,651
Starting utilization                  55.96%                   70.05%
Final utilization (flow's count)      62.1%                    77.7%
Setup, func slow / typ / fast, ns     0.0661 / 2.9148 /        0.2031 / 2.9513 /
                                      4.5163                   4.4743
Setup, shift slow / typ / fast, ns    3.8673 / 6.8286 /        3.4202 / 6.5663 /
                                      8.2260                   8.1443
Hold, func slow / typ / fast, ns      0.0922 / 0.0593 /        0.1619 / 0.1033 /
                                      0.0327                   0.0500
Hold, shift slow / typ / fast, ns     0.0923 / 0.0592 /        0.1619 / 0.1032 /
                                      0.0327                   0.0500
Worst core-pin transition, slow       0.724 ns                 0.719 ns
Hold buffers (own check)              1,022 cells, 1.52%       1,294 cells, 1.92%
Wire length, um                       4,335,852                4,258,792
Power, mW                             76.07                    74.89
IR drop VDD / VSS                     0.387% / 0.299%          0.535% / 0.413%
DRC counted markers                   0                        0
LVS items                             25 of 25                 25 of 25
Run time of the whole run             2 h 51 min               1 h 16 min
====================================  =======================  =======================

S meets setup with 0.14 ns more margin than revision B at the slow corner
and hold with 17 ps more, in a die 15% smaller. Shift-mode setup is
0.45 ns lower: its worst path, bank 0's read-data register to
``scan_out[0]``, has 5.52 ns of data delay against 5.26 ns for revision
B's worst. The drop is higher, with its worst point in the spine beside
bank 5's pin edge, and the east side no longer feeds the core ring.

Worst paths
-----------

The five worst setup paths at the slow corner and hold paths at the fast
corner, functional mode (``make worst-paths WORST_SIGNOFF=build/signoff/trk_s
WORST_REV=B``), are given below.

====  ========  =====================================  ====================================  ==============  ======  ======
No.   Slack ns  Start                                  End                                   Depth (buf,     Cells   Wires
                                                                                             delay)          ns      ns
====  ========  =====================================  ====================================  ==============  ======  ======
S1    +0.2031   link rx FIFO rd_binary[2]              link protocol ch_lags[56]             33 (8, 0)       6.444   0.088
S2    +0.2042   link rx FIFO rd_binary[2]              link protocol ch_lags[10]             32 (8, 0)       6.415   0.083
S3    +0.2555   link rx FIFO rd_binary[2]              link protocol ch_lags[12]             33 (8, 0)       6.376   0.081
S4    +0.2583   link rx FIFO rd_binary[2]              link protocol ch_lags[6]              33 (8, 0)       6.383   0.083
S5    +0.2607   link rx FIFO rd_binary[2]              link protocol ch_lags[46]             32 (7, 0)       6.392   0.083
H1    +0.0500   engine 0 chip NCO low_phase[13]        engine 3 next_chip_phase[3] SCD       0 (0, 0)        0.217   0.003
H2    +0.0511   bank 9 write_pin                       loop unit ctx_chip_rate[19] SCD       1 (0, 1)        0.391   0.001
H3    +0.0516   link protocol body[132]                loop unit channel_doppler[668]        3 (1, 1)        0.480   0.002
H4    +0.0520   link protocol lock_thresh[20]          loop unit lock_strong                 7 (0, 0)        0.358   0.004
H5    +0.0522   link protocol body[337]                loop unit channel_doppler[25] SCD     1 (0, 1)        0.377   0.001
====  ========  =====================================  ====================================  ==============  ======  ======

S's worst setup paths are the link protocol's lag-selection decode from
the receive FIFO's read pointer, 32 to 33 cells deep, with no hold delay
cell on them and 0.09 ns of wire: they are limited by logic depth. The
path that limits revisions A and B (the loop unit's ``dump_addr[1]`` to
``dump_word[16]``) has +1.281 ns in S and carries no hold delay cell.
Nor do the short paths of that multiplexer: from the engines' dump
registers they meet hold at the fast corner with 0.109 ns
(``dump_word[16]``) and 0.111 ns (``dump_word[11]``) on their own, so S
needed no hold delay on the shared tail. Three of the five worst hold
paths carry one delay cell each, two of them (H2, H5) on a scan-data
input, which only the scan path uses.

The picture ``runs/d03-layout.png`` shows S's final layout with cells
coloured by unit and the wires on Metal4 to TopMetal1.

``make handoff HANDOFF_REVS=S`` wrote S's views and manifest, and its
check passes (11 views); the GDS that sign-off reads has SHA-256
a13082fd03845a44c71ca9afe6a448ebccbef483ffc3de3f6fd18f63b868d92d.

Not run: the ``make signoff-s`` target as one command from a clean checkout. Its steps ran one by one here (``make s-finish``, ``make s-eco``, the sign-off command with ``--record``, and the own checks).
