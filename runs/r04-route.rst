.. ===========================================================================
.. r04-route.rst : loop SRAM moved north, detailed route and sign-off
.. ===========================================================================

r04-route
=========

The frozen RTL (commit e1c528e) rebuilt from synthesis in a new build
folder, since the machine had been replaced and the results of r03 were
lost, with them the DRC result of r03's sign-off run. Placement, clock tree
and global routing ran on 8 threads and detailed routing on 14.

Loop SRAM position
------------------

In r03, 433 of the 444 router markers lay where band B's east traffic
turned round the loop SRAM's west end. Mid-band, the SRAM spanned the east
half of band B from the spine to the core edge, so the two halves of that
region could reach each other only through the spine. The SRAM now sits
near the top of band B, with its back below bank 7's pin edge, and band B's
east half keeps one region below it. Three placements were judged at global
routing.

================================  ==========================  ==============
Placement of the strip above it   Strip contents              GRT overflow
================================  ==========================  ==============
59.36 um, open                    1,211 cells, 23,730 um2     108
59.36 um, 25% partial blockage    355 cells, 7,187 um2        13
78.26 um, 30% partial blockage    bank 7's registers mainly   0
================================  ==========================  ==============

With the strip open, the placer filled half of it with loop-unit and link
cells, whose wires then left round both ends of the SRAM. A fence
(an exclusive region) for bank 7's 283 cells stopped the placer's timing
repair on the chip reset net, which reaches them::

    [CRITICAL RSZ-2008] buffering pin _41997_/Y: wire step options empty

The partial blockage kept the other cells out, but 24 of bank 7's registers
were placed south of the SRAM and the 60 um strip overflowed at its west
end with the SRAM's read data. At 78.26 um and 30% the global route was
clean::

    Metal2          838816        209181           24.94%             0 /  0 /  0
    Metal3         1131450        272454           24.08%             0 /  0 /  0
    Metal4          987035         78603            7.96%             0 /  0 /  0
    Metal5         1306282         84244            6.45%             0 /  0 /  0
    TopMetal1       108598          2240            2.06%             0 /  0 /  0

Figures
-------

The table compares the committed flow's run with r03 at the slow corner.

=================================  ======================  ====================
Figure                             r04                     r03 (build/trk5)
=================================  ======================  ====================
Hold buffers from the tree         607                     305
Hold buffers at global route       182                     323
Setup after global route, repair   WNS -0.03, TNS -0.18    WNS -0.14, TNS -0.95
Antenna repair at global route     683, 75, 22, 4 ... 1    646, 64, 17, 0
Router markers by pass             44060, 24756, 22887,    40076, 23122, 21013,
                                   2335, 732, 500, 267,    1734, 873, 444
                                   214, 116, 74, 34, 16,   (stopped)
                                   16, 0
Antenna rounds after routing       202, 13, 5, 0           skipped
Markers at the end of each round   0, 0, 0, 0              444
Detailed routing, 14 threads       2 h 02 min              -
=================================  ======================  ====================

At pass 5, 255 of the 500 markers lay at x = 1,300 to 1,400 um just south
of the SRAM's south-west corner, where the spine is densest, and 65 and 41
at the corners of banks 5 and 9 beside the spine. The later passes cleared
them.

After the first route the flow's antenna repair found 202 violations,
placed diodes and routed again. Three more rounds found 13, 5 and none,
and every round ended with no router marker::

    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

The floorplan check passed every item on the routed database
(``5_route.odb``), where it had crashed on r03's final one: 60,615 routed
nets all on TopMetal1 or below, and the 42 signal ports on their bond
pads.

Sign-off on the routed database
-------------------------------

``make signoff NUM_CORES=14 SIGNOFF_JOBS=14`` ran finishing, the GDS and
its seal ring and fill in 13 minutes, then ``signoff run`` on 14 cores.
The checks below had reported when the session ended. LVS and DRC were
still running, and the project's own checks, which run after the command,
had not started.

============  ==============  ================================================
Check         Items passed    Result
============  ==============  ================================================
antenna       1 of 2          no violation; only the r03 pending row failed
routing       5 of 6          no marker, open or short; top_layer counts the
                              42 bond pad ports (a fault of the command)
ir            2 of 2          pass
slack         34 of 39        setup -1.13 ns, hold -0.152 ns (fast)
electrical    7 of 19         slew, capacitance
clocks        20 of 22        clock-pin slew at typical 729 ps (84 pins)
others        all             lock, design, size, structure, bench,
                              placement, crossings, equiv, coverage,
                              parasitics, corners, grid, macros, gatesim,
                              constrained, exceptions, sdc, power, mutants,
                              rtl
============  ==============  ================================================

The setup misses are bank 7's read data (worst ``A_DOUT[43]`` into
``rdata[43]``, 28 endpoints): 24 of bank 7's capture registers were placed
south of the loop SRAM, away from their pins, and the same nets break the
SRAM's 64 fF output limit (up to 329.9 fF). The hold misses are scan inputs
in the loop unit (11 endpoints at the fast corner). Of the 593 slew misses
at the slow corner, 544 are on core nets (worst 2.20 ns), mostly long nets
left on small drivers, such as ``place26310`` (sg13g2_buf_1, fanout 9),
and the write-data register of each band, which drives four banks (review
row 20). The rest are the link and scan output pads into the 10 pF board
load, whose bond pads have no Liberty and cannot be listed with the pads.
The next step is a scripted repair on the routed database (repair of
design and timing on the extracted parasitics, then an incremental route)
and a placement of each bank's capture registers at its pins.
