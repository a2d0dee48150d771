.. ===========================================================================
.. r05-eco.rst : repair stage on r04's routed database; r04's LVS and DRC
.. ===========================================================================

r05-eco
=======

The repair stage (``flow/eco.tcl``, commits 8737e3e and 4a2bba1) on r04's
routed database, and the two checks of r04's sign-off that had not
finished in the last session. The stage ran on 8 threads; sign-off on 4.

r04's LVS and DRC
-----------------

``signoff run --only lvs`` and ``--only drc`` on r04's GDS:

=====  ==============  ======  ==============================================
Check  Items passed    Time    Result
=====  ==============  ======  ==============================================
lvs    26 of 26        27 min  pass; only the r03 pending row failed
drc    3 of 6          162 min M2.j: global Metal2 density 31.59% (35% at
                               least); M2Fil.h: nine 800 um windows from
                               23.1 to 25.0% (25% at least); NW.b1: two
                               places under banks 10 and 11, where the cell
                               row's NWell came 1.57 um from the SRAM's
=====  ==============  ======  ==============================================

The kit's deck also reported, inside black boxes and so not counted by
sign-off, 5,156 M2.b and 1,032 NW.b1 markers along the joins of the
back-to-back SRAM rows (rows 2 and 3, 4 and 5, which stood flush), and
958 Pad.fR markers (a recommended rule: Metal2 to TopMetal2 leave the bond
pad for 3 um into the I/O cell, where 7 um is recommended, and a ring of
the I/O cell lies 4 um further on). The flush SRAM rows break the rules in
silicon whether or not sign-off counts them, so commit 7f76a59 puts one
cell row between them (run r06).

Findings on r04's placement
---------------------------

- The strip between bank 7 and the loop SRAM held no cell at all, not
  even a filler: the detailed placer reads the strip's partial blockage
  (30% density for the global placer) as a hard one. Bank 7's capture
  registers were legalized south of the loop SRAM (the r04 record, which
  says the blockage "kept the other cells out", read it wrongly). Commit
  7f76a59 removes the blockage before detailed placement
  (``flow/strip_release.tcl``).
- On seven long nets of the failing paths, extracted wire capacitance was
  1.3 to 3 times the flow's placement estimate (``net19520``: 0.10 pF
  estimated, 0.27 pF extracted). These nets were the tail, not the rule:
  over all nets of r06 (``r06-route.rst``) the placement estimate is 1.26
  times low in total and the global-route estimate equals extraction.
- The clock tree hung registers 400 to 800 um from their buffer: 75 leaf
  nets had a register beyond 150 um, 172 registers in all (the link
  clock's tree and the loop unit's gated one).

The stage
---------

Sign-off's SPEF of the base layout at the slow and fast corners, read in
the stage, reproduced sign-off's figures exactly (WNS -1.1305 ns, TNS
-8.6602 ns, hold -0.1523 ns). The stage then:

1. removed the strip's blockage and pulled every SRAM read path with
   setup slack under 0.10 ns, or whose first gate lay over 50 um from the
   pin, to 12 um off its pin: 155 paths, 127 buffers removed from them;
2. gave far clock sinks a buffer of their own: 128 buffers for 243 sinks;
3. ran repair_design (20% slew and capacitance margin), repair_timing for
   setup (0.05 ns) and hold (0.05 ns), legalizing only new, moved and
   resized cells;
4. destroyed the wires of the 2,170 nets it changed and routed them again.

Global routing left three gcells over by one track (bank 6's south-west
corner and west of the core); with 6 um from the pin edge, the first
attempt overflowed at the same corner. The detailed router ended at 0
violations, then two antenna rounds (108 and 7 violations) at 0 and 0.
The first attempt's antenna round stopped on DRT-0352 (congested guides),
hence ``repair_antennas -allow_congestion``.

Result
------

Sign-off of r05 (``signoff run -j 4 --out build/signoff/r05``):

============  ==============  ================================================
Check         Items passed    Result (r04 in brackets)
============  ==============  ================================================
clocks        20 of 22        1 pin over 150 ps at typical, 439 ps on a
                              moved bank 7 register (84 pins, 729 ps)
slack         31 of 39        setup -2.27 ns, 149 endpoints (-1.13 ns, 28);
                              recovery -1.66 ns on moved bank 7 registers;
                              hold -0.276 ns fast, link scan inputs
                              (-0.152 ns)
electrical    7 of 19         slew 680 pins at slow, worst 4.43 ns on an
                              antenna diode's net (560, 2.81 ns);
                              capacitance 23 pins, worst 665 fF on a
                              buffer the repair added
lvs           25 of 25        pass
routing       5 of 6          top_layer only (the pending ``tool:`` row)
others        all             as in r04
============  ==============  ================================================

The stage's own figures after repair (WNS +0.083 ns, hold +0.050 ns) were
false: repair_design had nets of its own buffers with no parasitics (the
stage read SPEF and estimated nothing, EST-0027), so it put sg13g2_buf_1
cells on loads of 237 to 434 fF (``fanout29093``, 2.74 ns slew), and the
moved cells kept their old nets' extraction. A second form (estimates for
every net, extraction read over them, wire RC scaled 2.0 and 1.3 for the
nets the repair touches, from the seven nets above) was judged before
routing and diverged: each
resize moved its neighbours' nets from extraction to the pessimistic
estimate, and repair_timing ended at WNS -1.20 ns, TNS -159 ns. Neither
form is in ``make signoff``; the clock-sink buffering is the part that
worked.

Next: repair after routing in rounds with extraction between them, and
margins in the flow's repairs for the nets whose routes detour (see
``r06-route.rst`` for the comparison over all nets).
