.. ===========================================================================
.. r02-route.rst : placement, clock tree and routing of the final RTL
.. ===========================================================================

r02-route
=========

The RTL of commit e1c528e (``LAGS`` = 2, bank write data loaded every
cycle, test-mode mask of the restart hold) through the flow, 6 and then 7
threads, in ``build/trk2``. Stages were restarted from the clock tree and
from global routing as the constraints and the routing reserves of commits
f8426fc and 75170f8 changed. The core is the 554-row core of p02-place;
the outline fixed afterwards (commit 87a0d87) is 42 um lower.

Figures
-------

=================================  ==================================
Figure                             Value
=================================  ==================================
Scan flip-flops                    8,314 (chains 1,965 or 1,966, 334, 117)
Utilization before repair          54.85% at global placement
Global placement overflow          4.29% of tiles
Placed setup, slow, ideal clocks   WNS -0.23 ns, TNS -5.81 ns
After the tree, estimated wires    WNS -0.03 ns, TNS -0.14 ns, hold +0.03 ns
Hold buffers from the tree repair  508
Register clock latency, slow       up to 3.55 ns
SRAM clock lead, worst input       0.94 ns slow, 0.39 ns fast
SRAM input hold, no buffers        +0.41 ns slow, +0.18 ns fast
SRAM input setup, read path        +4.05 ns, +1.49 ns
Global route overflow              0 (reserves 0.2, 0.1, 0.05)
After global route, slow           WNS -0.16 ns, TNS -2.22 ns
Antenna repair                     691, 76, 16, 1, 0; 125 diodes
=================================  ==================================

The utilization fell from 56.16% to 54.85% because synthesis merged the
write-data pin registers of each band's four banks (576 flip-flops fewer),
which are equal once they load every cycle. The outline was then fixed at
543 rows for 56% (review rows 15 and 20).

The first clock-tree repair of this run saw 1,676 hold misses at scan
enables, which the flow mode's new scan_en budget had created against 3 ns
of tree latency. It was stopped, the hold check on scan_en was cut in the
flow mode, and the tree was built again. Global routing with reserves of
0.3, 0.2 and 0.1 left 9 overflows at band B's crossing beside the loop
SRAM::

    Metal4          932632         90926            9.75%             0 /  1 /  2
    Metal5         1247423        101407            8.13%             1 /  0 /  7

With 0.2, 0.1 and 0.05 it ended with none, at 14.5% of the resources.

Sign-off on the routed netlist before detailed routing
-------------------------------------------------------

``signoff run signoff/trk.toml --only
size,structure,crossings,equiv,rtl,gatesim,placement,macros,grid -D
build=build/trk2 -D stage=5_1_grt``::

    PASS  size         2 of 2 items passed, 14 s
    PASS  placement    3 of 3 items passed, 19 s
    PASS  structure    6 of 6 items passed, 42 s
    FAIL  grid         10 of 11 items passed, 63 s
    PASS  crossings    8 of 8 items passed, 80 s
    PASS  macros       11 of 11 items passed, 82 s
    PASS  equiv        6 of 6 items passed, 89 s
    PASS  gatesim      20 of 20 items passed, 240 s
    PASS  rtl          6 of 6 items passed, 344 s

The grid item fails on 2,660 supply pins of buffers that global routing's
repair added; the flow connects them in its final stage, after this
database.

Detailed routing
----------------

Detailed routing ran from 02:05 on 7 threads. The markers fell from
41,272 after the first pass to 22,164, 20,734, 516, 438 and 410, and then
stayed. The run is stopped with the session, before the final stage, so
there is no GDS, no extracted timing and no DRC or LVS of it.

=====================  ======
Layer                  Markers after pass 5
=====================  ======
Metal4                 278 (220 shorts)
TopMetal1              81
Metal5                 30
Via4                   13
Metal2, Metal3         36
=====================  ======

Of the 438 markers in the report after pass 5, 403 lie over the loop SRAM
(x 1,366 to 2,150 um, y 1,380 to 1,450 um), most of them signal wires on
Metal4 shorted to VDD or VSS. The SRAM's abstract obstructs Metal4 only
between its Metal4 supply pins, and band B's crossing sends many wires
over it. ``flow/grt_pre.tcl`` now closes Metal4 over every SRAM to signals;
this has not been run yet. The loop SRAM's place in the middle of band B is
the deeper cause (review row 19).

The hold-buffer check on the globally routed database failed its own
cross-check: 1,358 ``hold<n>`` delay cells (2.02% of cell area, against
10%) where the stage logs report 508 and 21 inserted. The difference has
not been explained.

Scan shift and four-state simulation
------------------------------------

``tb/scan/scan_sim.py`` on the netlist of r02's ``5_1_grt.odb`` with its
chain report: every chain shifted 2,066 bits with no mismatch and no
unknown value::

    chain 4 length 334: 0 mismatches, 0 unknown, 2066 shifts
    chain 5 length 117: 0 mismatches, 0 unknown, 2066 shifts
    SCAN PASS: 6 chains

``make xcheck`` on the frozen RTL: ``XCHECK PASS``.

Fixed outline
-------------

The flow through global placement with the fixed outline (543 rows), from
r02's synthesized netlist, gave 55.96% before repair, and every item of
the floorplan check passed. ``signoff run --early`` on that placement
passed lock, sdc (24 items), constrained (19) and exceptions (3).

Seal ring and fill on a stand-in
--------------------------------

With no routed GDS, ``flow/finish_gds.py`` ran on a stand-in: the
placement of the first scan run with filler cells, streamed by the flow's
own GDS writer, without wires. It took 51 s. The kit's density run
(``run_drc.py --density_only``) failed AFil.g, GFil.g, M1.j to M5.j and
M1Fil.h to M5Fil.h before and passed after.

==========  ========  =======  ========
Layer       Before    After    Limits
==========  ========  =======  ========
Activ       29.69%    39.23%   35-55%
GatPoly     10.99%    17.23%   15%
Metal1      27.48%    39.69%   35-60%
Metal2      14.41%    39.47%   35-60%
Metal3      29.71%    51.21%   35-60%
Metal4      30.79%    52.34%   35-60%
Metal5      28.63%    51.77%   35-60%
TopMetal1   28.78%    54.29%   25-70%
TopMetal2   45.52%    55.61%   25-70%
==========  ========  =======  ========

The kit's fill and seal-ring rule tables passed on the whole chip. The full
deck ran only on two windows, where every new marker lay in a fill or
seal-ring cell cut by the window edge. Routing and the router's own fill
may push Metal2 to Metal5 towards the 60% ceiling; that is unchecked.
