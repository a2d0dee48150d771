.. ===========================================================================
.. r18-release.rst : release 1.0 rebuilt, worst paths and checksums
.. ===========================================================================

r18-release
===========

Release 1.0 (commit 36bc4e1) was rebuilt on this machine (15 cores, 47
GB) from a checkout with an empty build folder and the locked limits:
``make eco`` for revision A, then ``make revb``. Sign-off was run on the
rebuilt layouts with ``--only slack,electrical,routing`` and an output
folder of its own (``build/signoff/paths-a`` and ``paths-b``), and the
worst paths were read from its extraction (``make worst-paths``,
``flow/worst_paths.tcl``). The whole sign-off runs of release 1.0
(r17-record and r16-revb) were not repeated here, since every database
below is byte-identical to theirs.

Rebuild
-------

The databases repeat those of the release runs and of a clean build of
36bc4e1 made on a second machine of the same size.

=========================  ==========================================================================
Database                   SHA-256
=========================  ==========================================================================
base/3_3_place_gp.odb      00938842a2b6272f6eb0498c268b6683ea749e95fa53c6952f924e648c626392
base/5_route.odb           dc1a59c5b5375359182d064dafad307cb3e634f82d545b4dea549631a8a70148
eco3/6_final.odb           bdf1166d58ebeafcf4f027d79c0bf94a3f69bcee8976ee4eee595f07a03f68e8
revb2/6_final.odb          3442ad8758d5a5a93b71c05729220838b6edcc2140a2e2a08035795b9727e29a
=========================  ==========================================================================

Every one equals the second machine's, so the flow, the repair rounds and
revision B's rounds repeat across machines and checkout paths at their
pinned thread counts. Round 4 of the repair stage found round 3 met
(``met.rpt``: setup 0.060963 ns, hold 0.052946 ns, no rule nets), and
revision B's round 3 found round 2 met (``met.rpt``: setup 0.06605 ns, hold 0.032668 ns at 60 ps, no rule nets; 343 cells added and 246 resized, none moved). The synthesized
netlist differs between checkouts only in its ``src`` attributes, which
name the checkout's path, and the databases do not carry them.

The second machine's whole runs passed 28 checks for revision A and 29
for revision B, one more than r17-record and r16-revb, because the
``record`` check there compared the committed ``runs/signoff.csv`` (16 of
16 and 17 of 17 figures) where the recording runs had written it and
marked the check N/A. Every other figure of those runs equals release
1.0's, and one whole run's own process peaked at 11 GB.

The flow took 74 minutes here and the repair rounds 87, both beside
derivative S's own runs. On the second machine, with nothing beside them,
the flow took 81 minutes, the repair rounds 73, revision B's rounds 70,
revision A's whole run with its own checks 3 h 8 min and revision B's
2 h 51 min. In the order that ``make signoff`` runs them that is about
9 h 45 min.

Shared scripts with derivative S's settings
-------------------------------------------

Commit 360d9f4 gave the scripts that revisions A and B share the settings
that derivative S needs (east pad order, band heights, check ranges and
the ECO's transition limit by revision), with revision A's behaviour as
their default. Revision A's base flow was built again from that commit in
an empty folder (``make route``, 10 threads): its global placement
(``base/3_3_place_gp.odb``) and routed base (``base/5_route.odb``) have
the SHA-256 of the table above, so the released layout is unchanged by
those scripts. The repair rounds and revision B start from that routed
base with scripts whose revision A and B paths are unchanged, and were
not run again from 360d9f4.

Sign-off items tried again
--------------------------

The two ``tool:`` rows of each revision were tried again with signoff
1.6d on the rebuilt layouts and are unchanged: electrical fails only on
the 16 output bond pads (2.81 ns at the slow corner into 10 pF), and
routing's top_layer item counts the 42 signal ports on the bond pads'
TopMetal2. Slack passes 39 of 39 items on revision A.

Worst paths, revision A
-----------------------

Slack, logic depth (combinational cells after the launching register,
with the buffers and hold delay cells among them), data-path delay split
into cells and wires, and the launch and capture clock insertion delay.
Functional mode, slow corner for setup and fast corner for hold, on
sign-off's extraction of the final layout.

====  ========  =====================================  ====================================  =====  ==============  ======  ======  ============
No.   Slack ns  Start                                  End                                   Unit   Depth (buf,     Cells   Wires   Launch,
                                                                                                    delay)          ns      ns      capture ns
====  ========  =====================================  ====================================  =====  ==============  ======  ======  ============
S1    +0.0610   loop unit dump_addr[1]                 loop unit dump_word[16]               loop   14 (6, 3)       6.646   0.187   3.676, 3.293
S2    +0.0785   loop unit aiding.set_tag[25]           delay-line control ctx_tag[11]        dl     15 (3, 0)       5.517   0.057   3.670, 2.443
S3    +0.2135   replay path held[0]                    bank 9 row_pin[2]                     bank   24 (5, 0)       6.400   0.323   2.714, 2.591
S4    +0.2159   replay path held[0]                    bank 9 row_pin[0]                     bank   24 (5, 0)       6.398   0.323   2.714, 2.592
S5    +0.2211   replay path held[0]                    bank 9 row_pin[1]                     bank   24 (5, 0)       6.396   0.322   2.714, 2.592
H1    +0.0529   link protocol body[119]                loop unit channel_doppler[223] SCD    loop   1 (0, 1)        0.397   0.001   1.126, 1.562
H2    +0.0530   link protocol tx_state[1]              loop unit state[16]                   loop   6 (3, 0)        0.492   0.009   1.066, 1.609
H3    +0.0533   link protocol body[221]                loop unit channel_doppler[181]        loop   2 (1, 0)        0.238   0.002   1.171, 1.448
H4    +0.0539   loop unit channel_doppler[460]         loop unit channel_doppler[412] SCD    loop   0 (0, 0)        0.143   0.001   1.329, 1.593
H5    +0.0543   link protocol body[370]                loop unit reg_rdata[2]                loop   3 (0, 1)        0.491   0.003   1.071, 1.602
====  ========  =====================================  ====================================  =====  ==============  ======  ======  ============

In shift mode the worst setup path is the scan output ``scan_out[5]``
from the host link's ``rx_data_in[1]`` (+3.6088 ns at the slow corner,
one pad, 5.696 ns of cells and 0.022 ns of wire), and the worst hold path
is H1's (+0.0530 ns at the fast corner), since the scan enable is held
and shift paths differ only in their clocks.

Revision A's worst setup path S1 is limited by delay that is not logic.
Of its 6.83 ns data delay, 2.75 ns is the fan-out tree of five placement
buffers (sizes 1 to 4) under ``dump_addr[1]``, which drives eight loads
at 0.68 ns slew, and 1.98 ns is three hold delay cells
(``sg13g2_dlygate4sd3_1``: 0.686, 0.624 and 0.665 ns), one of them at the
flip-flop's D pin. The launch clock passes the loop unit's clock gate
(``sg13g2_slgcp_1``, 0.422 ns output slew into 66 fF) and 12 buffers,
and arrives 0.383 ns after the capture clock. The three delay cells were
added by the repair stage (none is in the base flow's database), where
the dump multiplexer's long path from ``dump_addr`` and its short paths
from the engines' dump registers share the tail. On the final extraction
the shortest paths through them still have 0.71, 0.49 and 0.22 ns of
hold slack at the fast corner (1.91, 1.41 and 0.80 ns at the slow
corner), so most of their delay is surplus on the long path. The next
step to gain margin there is a repair round that moves hold delay onto
the short paths' own branches (the engines' dump inputs, by
``insert_buffer -load_pins``) and removes or shrinks the delay cells on
the shared tail, together with a stronger or cloned fan-out tree for
``dump_addr``.

Revision B
----------

Revision B's worst paths, read the same way under its own constraints
(60 ps of hold uncertainty), are given below.

====  ========  =====================================  ====================================  =====  ==============  ======  ======  ============
No.   Slack ns  Start                                  End                                   Unit   Depth (buf,     Cells   Wires   Launch,
                                                                                                    delay)          ns      ns      capture ns
====  ========  =====================================  ====================================  =====  ==============  ======  ======  ============
S1    +0.0661   loop unit dump_addr[1]                 loop unit dump_word[16]               loop   14 (6, 3)       6.638   0.186   3.687, 3.300
S2    +0.3320   link rx FIFO rd_binary[2]              link protocol ch_lags[14]             link   31 (8, 0)       6.256   0.149   2.661, 2.371
S3    +0.3384   loop unit channel[1]                   loop unit scaler.addend[16]           loop   15 (7, 0)       6.102   0.107   3.612, 2.993
S4    +0.3725   link rx FIFO rd_binary[2]              link protocol ch_lags[12]             link   31 (8, 0)       6.248   0.149   2.661, 2.383
S5    +0.3748   link rx FIFO rd_binary[2]              link protocol ch_lags[35]             link   31 (8, 0)       6.255   0.147   2.661, 2.393
H1    +0.0327   engine 1 dump_sum[107]                 loop unit dump_word[11]               loop   6 (2, 0)        0.505   0.010   1.040, 1.633
H2    +0.0329   link protocol tx_state[1]              loop unit state[16]                   loop   6 (3, 0)        0.492   0.009   1.067, 1.610
H3    +0.0337   link protocol body[370]                loop unit reg_rdata[2]                loop   3 (0, 1)        0.491   0.003   1.072, 1.603
H4    +0.0341   link protocol body[320]                loop unit channel_doppler[472]        loop   3 (1, 1)        0.493   0.004   1.063, 1.595
H5    +0.0344   loop unit scaler.low[1]                loop unit scaler.low[16] SCD          loop   0 (0, 0)        0.175   0.002   1.306, 1.582
====  ========  =====================================  ====================================  =====  ==============  ======  ======  ============

In shift mode the worst setup path is ``scan_out[3]`` from bank 1's
``rdata[62]`` (+3.8673 ns) and the worst hold path is H1's (+0.0327 ns).

Revision B's worst setup path is revision A's S1, 5 ps better: the ECO
resized cells elsewhere and left this path's delay cells, fan-out tree
and clock as they were, so the same next step applies. Its worst hold
endpoint, ``dump_word[11]``, is the short branch of the same multiplexer:
the engine's dump register reaches it through six cells with 0.593 ns of
clock skew against it, because the loop unit's flip-flops sit behind its
clock gate and 12 buffers while the engines' clock arrives earlier.
Delay placed on that branch alone, instead of on the shared tail, would
give hold without taking setup from S1.

Checksums of the hand-off views
-------------------------------

``flow/finish_gds.py`` now writes the GDS without timestamps. Two writes
of revision A's finished GDS from round eco3's ``6_final.gds`` gave the
same SHA-256, 99b14ba3...7780 (revision B's two writes from round revb2: 49177657...ed01), and the GDS of release 1.0 (with its
write times, 1e3dcfd4...2e71) differs from it in 4,410 header bytes of
the same file length (revision B's in 4,424), while KLayout's layout comparison
(``pya.LayoutDiff``) finds the two identical in every cell and layer, for revision B too.
DRC and LVS of r17-record and r16-revb therefore hold for the new file,
which replaced the old one in eco3 and revb2 and is the one handed off.

``make handoff`` now writes ``manifest.txt`` beside each revision's
views (name, size, SHA-256) and fails when it does not match the files.

================  ==========================================================================
View              SHA-256
================  ==========================================================================
revision A GDS    99b14ba33d030bae1d74c91fd2c84a4955b3cf07078950ad4c1c1f7f3dce7780
revision B GDS    491776579942c85533012c46ed903df759b6a73d64039796f89b6c1af856ed01
================  ==========================================================================

The SPEF views carry their write date (``*DATE``), so they alone of the
views differ between two hand-offs of the same layout.

These records, the manifests and the new GDS files make release 1.0.1,
commit ed8d06b.

Not run here: the whole sign-off of either revision, DRC and LVS on the
new GDS files (they differ from the checked ones only in their time
stamps, as shown above), and the project's own checks on the rebuilt
layouts.
