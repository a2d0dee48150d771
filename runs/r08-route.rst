.. ===========================================================================
.. r08-route.rst : the committed flow rebuilt on a new machine, new Metal2 fill
.. ===========================================================================

r08-route
=========

The committed flow (fbc8549, then 224d1e9 for the fill) from synthesis to
GDS in an empty build folder, 10 threads for every stage, then
``make signoff`` with ``signoff run -j 8``. The build folder of r06 was
lost with its machine; r08 is the same flow and settings, so it shows
whether a rebuild repeats.

Repeat of r06
-------------

The whole flow took 64 minutes (3,839 s by the flow's own stage log),
detailed routing included. Every sign-off figure that r06 gave came out
the same: setup -1.2273 ns in the loop unit (73 endpoints, TNS 24.48 ns),
hold -0.0564 ns fast, 576 slew pins at slow, 9 SRAM read-data pins over
their capacitance limit (91.27 fF), 17 clock pins over 150 ps at typical
(318.48 ps), the ``top_layer`` routing item, and passes elsewhere; global
route WNS 0.00 ns and 0 overflow; LVS 25 of 25. The flow repeats at a
fixed thread count.

Metal2 fill
-----------

Commit 224d1e9 adds two narrower fill tiers on Metal2 (1.2 um boxes at
1.7 um pitch, then 1.0 um at 1.5 um, down to MFil.a1) in what the 4.8 um
and 2.0 um boxes leave. Own reading of the finished GDS with
``flow/density_probe.py`` (windows laid as the kit's density deck lays
them; the deck's DRC is the judge):

=================================  ======================  ====================
Figure                             r08 (224d1e9)           r06 (b55c911)
=================================  ======================  ====================
Metal2 global density              39.42%                  37.71%
Lowest 800 um window               25.75% (x 800, y 1200)  23.36%
Windows under 26%                  2 of 36                 -
=================================  ======================  ====================

The low windows lie in the middle of the die, where a quarter of the
window is SRAM (37% Metal2 of its own) and the rest logic bands whose
Metal2 routing leaves 22% metal with fill.

DRC
---

``make signoff`` ran ``signoff run -j 8`` beside the repair runs of r09
and r10; once every other check had reported (LVS 25 of 25 among them)
the out-of-memory killer stopped the sign-off process (about 10 GB), so
its report was not written. Its DRC decks had been started and ran on to their end. Their
own reports (``build/signoff/trk/drc/*.lyrdb``, read here by category):

===========  =================================================================
Deck         Markers
===========  =================================================================
density      none (Metal2 windows and global density pass)
front        none
back         958 Pad.fR (Pad.fR_M2 566, M3 to TM1 70 each, TM2 112): the
             recommended rule inside the bond pads and I/O cells, which are
             black boxes that sign-off does not count
wells        none (NW.b1 of r04 gone)
extra0..5    none; the flat front-end deck (extra0) took 2 h 44 min
===========  =================================================================

So on r08's GDS the kit's decks find nothing that sign-off counts; that is
a reading of the decks' reports, not sign-off's verdict.
