.. ===========================================================================
.. p01-place.rst : first synthesis and placement of the full RTL
.. ===========================================================================

p01-place
=========

``make place`` on the full RTL at ``LAGS`` = 3, 8 threads. Synthesis took
about 3 minutes, floorplan 7 and placement 15. The RTL of the loop unit has
changed since this run.

==========================  ==========================================
Figure                      Value
==========================  ==========================================
Standard cells              64,117 (9,437 flip-flops, 8,085 buffers)
Cell area                   0.938 mm2
SRAM area                   1.169 mm2
Core                        3.176 mm2 (370 to 2,150 um by 370 to 2,155)
Utilization                 66%, against the specification's 56%
Setup WNS, slow, ideal      -0.27 ns (TNS -6.65 ns, 47 endpoints)
Hold, slow, SRAM inputs     -0.75 ns, before the SRAM clock lead
Global placement overflow   6,784 tiles (5.54%)
==========================  ==========================================

The tool's lines::

    Design area 2106169 um^2 66% utilization.
    Number of overflowed tiles: 6784 (5.54%)

All 47 failing endpoints are in the loop unit. The worst path runs from the
chip loop's state through the aiding scaler's 32-bit ripple adder (about 25
NAND stages). Both clk_samp and clk_lnk meet timing: link outputs have
+5.65 ns and sample inputs +12.5 ns.

The design has 64,117 cells against the estimate of 31,000 and 9,437
flip-flops against 5,500, so the 56% starting utilization is missed. Either
the core must widen (about 1.94 mm) or the RTL must shrink before the outline
is fixed. ``LAGS`` = 2 is the first step, since each lag slot costs about
1,100 cells in each engine. ``signoff run --early`` on the placed database
gave SIGNOFF PARTIAL, with lock, sdc, constrained and exceptions passing.
``runs/floorplan.png`` shows the outline and the grid only; the pads did not
draw.
