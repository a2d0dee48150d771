.. ===========================================================================
.. d02-floorplan.rst : derivative S outline judged at global route
.. ===========================================================================

d01-grt and d02-grt
===================

Derivative S was taken through global routing (``make s-grt``, 8 threads,
``flow/config_s.mk`` of commit 360d9f4 with the band settings below) on
two floorplans of the same outline, 2,520 x 2,382 um with a core of
1,780.32 x 1,640.52 um (434 rows). Both kept the released global-routing
reserves (``flow/fastroute.tcl``) and a placement density of 0.60. The
floorplan check passes on both global placements, at 70.05% starting
utilization (877,362 um2 of cells before repair, 1,168,656 um2 of SRAM).

Band heights
------------

The unit areas come from revision A's detailed placement of run
r18-release (``flow/density_near.tcl``, unnamed cells given to the unit of
most of their neighbours).

=====================  ===========  =================================
Units                  Cells, um2   Band
=====================  ===========  =================================
engines 0 and 1        215,903      A
banks 0 to 3           41,088       A
engines 2 and 3        214,625      C
banks 8 to 11          40,516       C
loop unit, host link   245,873      B, east region
replay path            61,067       B and spine
delay-line control     50,469       B
sample capture         32,160       B, west end
banks 4 to 7           41,208       B
clocks and resets      1,076        B
=====================  ===========  =================================

d01 kept revision A's east region below the loop SRAM (377 um) and gave
bands A and C what was left (200.34 um each). d02 sized every band at one
density of 0.595 (specification 12.3): bands A and C 241.92 um, band B
436.44 um, east region 293.8 um.

Results
-------

Timing is the flow's, at the slow corner with 5% OCV, the setup
uncertainties, 60 ps of hold uncertainty, clock gates and the scan enable
free, after the global-route repair. Densities are those of the windows
of specification 12.5.

=======================================  ==============  ==============
Figure                                   d01-grt         d02-grt
=======================================  ==============  ==============
Global-route overflow                    0               0
Gcells over 90%, layers summed           19              27
Setup WNS, TNS, ns                       -0.01, -0.01    -0.03, -0.06
Wire length, um                          5,293,360       5,444,236
Core cell density at 3_place, 4_cts      0.568, 0.644    0.569, 0.645
Highest window at 3_place                0.633 (tx FIFO) 0.625 (tx FIFO)
Highest window at 4_cts                  0.794 (tx FIFO) 0.731 (tx FIFO)
Highest window at 5_1_grt                0.806 (tx FIFO) 0.740 (tx FIFO)
Hold buffers after the tree              757 (1.15%)     758 (1.15%)
Hold buffers after global route          1,008 (1.52%)   1,003 (1.50%)
=======================================  ==============  ==============

Both outlines route globally without overflow. The congestion maps show
the busiest gcells at the spine's corners beside the SRAM rows, where the
replay stream turns into the bands (``runs/d02-congestion.png``, usage
summed over Metal2 to TopMetal1, white to red at 100%). In d01 the thin
bands A and C pushed engines 0 and 3 into band B, and the link's transmit
FIFO, crowded by the loop unit at band B's south-east corner, took the
clock tree's and hold repair's buffers until its window reached 0.81.
d02 leaves every window under the cap of 0.75 at each stage for 3% more
wire and 20 ps of setup at global route, which the repair stage is meant
to recover. d02 is taken, and the outline is fixed with it.

The worst setup paths at global route (``flow/worst_paths.tcl`` on
5_1_grt.odb, parasitics estimated from placement) run from the replay
path's band-valid flag to the row address registers of banks 11 and 5
(+0.20 ns, 25 levels). Read with placement estimates, the worst hold
paths end on scan-data pins of replay and bank registers (-0.22 ns at the
fast corner). The flow's global-route repair met hold on its own
global-route estimate, so these figures wait for the extraction. The picture ``runs/d02-place.png`` gives the
placement coloured by unit.

Not checked here: detailed routing, extraction and sign-off of S. The
third floorplan that the specification allows was not needed.
