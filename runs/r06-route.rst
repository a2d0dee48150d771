.. ===========================================================================
.. r06-route.rst : SRAM rows apart, strip released, detailed route, sign-off
.. ===========================================================================

r06-route
=========

The committed flow at 7f76a59 (floorplan) and b55c911 (Metal2 fill), from
the floorplan on; synthesis was kept. Placement, tree and global routing
on 5 threads, detailed routing on 10, finishing on 8, sign-off on 8.

Changes against r04
-------------------

- One cell row (3.78 um) between the back-to-back SRAM rows 2 and 3, and
  4 and 5, which stood flush (r04: 5,156 M2.b and 1,032 NW.b1 markers of
  the kit's deck along the joins, inside the black boxes). Band B is
  7.56 um lower.
- Rows 3 um clear of the SRAMs above and below them (2 um before; r04's
  two counted NW.b1 errors under banks 10 and 11).
- The strip's partial blockage is removed before detailed placement
  (``flow/strip_release.tcl``), since the detailed placer reads it as a
  hard blockage (the strip of r04 held no cell).
- Metal2 fill with 4.8 um boxes, 0.45 um from drawn metal and 0.8 um
  apart (r04: 31.59% global density, 35% needed).

Figures
-------

=================================  ======================  ====================
Figure                             r06                     r04
=================================  ======================  ====================
Cells in bank 7's strip            650                     0
Global route overflow              0                       0
Setup at global route (estimate)   WNS 0.00, TNS 0.00      WNS -0.03, TNS -0.18
Router violations by pass          37539, 20287, 18425,    44060, 24756, 22887,
                                   1092, 222, 156, 39,     2335, 732, 500, 267,
                                   34, 34, 0               214, 116, 74, 34, 16,
                                                           16, 0
Antenna rounds after routing       164, 5, 0 (294 and 5    202, 13, 5, 0
                                   diodes), each ending
                                   at 0 violations
Detailed routing                   48 min, 10 threads      2 h 02 min, 14
Metal2 density (own reading)       37.71% global           31.59%
Lowest 800 um Metal2 window        23.36%                  23.13%
=================================  ======================  ====================

The detailed route wrote ``5_2_route.odb`` with 0 violations and 0
antenna violations after two repair rounds; the flow's make then stopped on a missing log file,
since a second detailed route, started by mistake from the fill step of
the repair variant (since fixed in bb04c87), had truncated the shared log.
That second run was stopped after 16 minutes and wrote nothing; the
router's own log of the first is kept outside the repository.

Sign-off
--------

``signoff run -j 8`` on r06's GDS (DRC had not finished when the records
were written; the rest took 33 minutes):

============  ==============  ================================================
Check         Items passed    Result (r04 in brackets)
============  ==============  ================================================
slack         32 of 39        setup -1.227 ns in the loop unit
                              (``aiding.set_tag[22]`` to ``judged_accept``,
                              73 endpoints, 24.48 ns); hold -0.056 ns fast,
                              29 endpoints (setup -1.13 ns on bank 7's read
                              data, hold -0.152 ns)
electrical    7 of 19         slew 576 pins at slow: 560 core pins, worst
                              2.06 ns, and the 16 output bond pads; typical
                              and fast only the bond pads; capacitance 9
                              SRAM read pins up to 91.3 fF (38 pins up to
                              329.9 fF)
clocks        20 of 22        17 pins over 150 ps at typical, 318 ps (84
                              pins, 729 ps)
routing       5 of 6          top_layer: the 42 bond pad ports, as before
                              (signoff 1.6d, tried again)
lvs           25 of 25        pass
others        pass            lock, design, size, structure, bench, equiv,
                              crossings, coverage, antenna, placement,
                              parasitics, corners, grid, macros, exceptions,
                              constrained, sdc, gatesim, power, ir
============  ==============  ================================================

Bank 7's read paths now meet setup: its capture registers sit in the
strip. The worst setup path runs through the loop unit, whose cells the
placer spread over bands B and C. Its nets are long and driven by the
placer's small buffers (``place*``, sg13g2_buf_1 and _2), with slews of
0.5 to 0.85 ns at the slow corner, which the flow's own estimate did not
see. The tree builder still hangs 179 registers over 150 um from their
buffer (79 nets), 17 of them over the clock-pin slew limit.

The project's checks on r06's final database all passed: the floorplan
check on every stage (with the new item for back-to-back SRAM rows, which
fails on r04's placement: "rows 2 and 3 stand 0.00 um apart"), hold
buffers 1.12% of cell area (740 cells), revision B candidates 0.76% of
instances (128 hold endpoints, 335 nets), scan shift through all six
chains, and the four-state reset simulation.

Wire estimate against extraction
--------------------------------

Each net's wire capacitance at the slow corner, from the flow's two
estimates (placement, and global route as the flow runs it with
``fastroute.tcl``) on r06's databases, against sign-off's extraction of
r06's final layout, over the 60,365 nets found in both:

================  ======  ===============  =============================
Estimate (fF)     Nets    Extracted/est.   10th and 90th percentile
                          in total
================  ======  ===============  =============================
placement, all    60,365  1.26
global route:
  under 5         29,856  0.59             0.24, 1.04
  5 to 20         20,775  0.86             0.54, 1.12
  20 to 50         6,054  1.04             0.76, 1.25
  50 to 100        2,278  1.24             0.81, 2.03
  100 and over     1,402  1.09             0.64, 1.54
  all             60,365  1.00
================  ======  ===============  =============================

The global-route estimate is right in total and wrong in its tail: nets
of 50 to 100 fF, the ones that set slews on small drivers, read a quarter
higher extracted, and a tenth of them twice or more. A scale on the
platform's wire RC would not fix that tail and would make short nets
heavier still; the flow's repairs need margin on long nets, or a repair
after routing against extraction.

Next: slew and capacitance margin in the flow's repairs for long nets,
or repair after routing in rounds with extraction between them; the loop
unit's cells held to their band; far clock sinks buffered in the tree
hook.
