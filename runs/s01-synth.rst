.. ===========================================================================
.. s01-synth.rst : synthesis counts for each LAGS
.. ===========================================================================

s01-synth
=========

The RTL of commit 95d537e was synthesized with ``make synth`` at ``LAGS`` =
2, 3 and 4, each in a folder of its own with four threads. The first attempt
used the flow's stock ABC area script, whose last steps buffer every fanout.
That netlist held 106,820 cells at ``LAGS`` = 3, of which 47,788 were
``sg13g2_buf_1`` that the floorplan stage removes again. Synthesis now runs
with ``flow/abc_area.script``, the same script without ``buffer -c``, so the
netlist counts only the mapped logic and placement buffers by distance.

The counts below are standard cells in ``1_2_yosys.v``, without the 58 pads
and 13 SRAMs.

=========  ===========  ============  ==========  ===============
``LAGS``   Cells        Flip-flops    Inverters   Cell area, um2
=========  ===========  ============  ==========  ===============
2          47,529       8,837         5,304       772,797
3          53,219       9,440         5,799       849,354
4          58,935       10,043        6,257       925,664
=========  ===========  ============  ==========  ===============

Each lag slot costs about 5,700 cells over the four engines (1,430 an
engine, 151 of them flip-flops). ``LAGS`` = 5 was not synthesized; by the
same step it would give about 64,600.

The specification's estimate is about 31,000 cells, and every setting lies
above it, so ``LAGS`` = 2 comes nearest. The design is 53% larger than the
estimate at that setting, mostly in flip-flops (8,837 against the plan's
5,500) and in the engines' NCO and integration logic. The bench passes at
``LAGS`` = 2 with the cases generated again by ``make cases``.

The locked limits state 62,000 planned cells, and the sign-off size check
allows 1.5 times that. The count at ``LAGS`` = 2 is 0.77 times it.

With scan flip-flops (63.5 against 49.0 um2) the cell area at ``LAGS`` = 2
rises by about 0.128 mm2 to 0.90 mm2, and tie cells add about 0.015 mm2.
With 1.17 mm2 of SRAM, 56% utilization asks for a core of about 3.73 mm2.
The core keeps the width of two bank columns and the spine (1,780.32 um) and
grows in height to 2,094.12 um (554 rows), an aspect of 1.18.
