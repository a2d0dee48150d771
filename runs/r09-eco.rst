.. ===========================================================================
.. r09-eco.rst : the repair stage by resizing, first form, on r08
.. ===========================================================================

r09-eco
=======

The repair stage of commit ada9cc0 (``flow/eco.tcl``, variant ``eco``) on
r08's routed database, with sign-off's SPEF of r08 at the slow and fast
corners; 8 threads. Sign-off of the result with every check but DRC and
the function group (bench, coverage, mutants), ``-j 6``.

Reason: run r05 repaired with buffers whose new nets had no extraction,
and sign-off then found slew, setup and hold worse. Here design rules and
setup are repaired by resizing only, so that every net keeps its
extraction; buffers go in only for far clock sinks, for nets past their
family's largest drive, and for hold.

The stage
---------

=========================================  ==================================
Step                                       Result in the stage's own timing
=========================================  ==================================
r08 read with its extraction               setup -1.2273 ns, hold -0.0564 ns
                                           (equal to sign-off's)
far clock sinks (over 150 um)              92 buffers for 165 sinks
design rules, drivers resized a step       175, then 0 in round 2
buffers past the largest drive             23
setup, resizing and pin swaps only         30 cells up; WNS +0.079 ns
hold                                       152 buffers; +0.050 ns
rerouted                                   978 nets; 0 router markers,
                                           0 antenna violations
=========================================  ==================================

Sign-off
--------

============  ==============  ================================================
Check         Items passed    Result (r08 in brackets)
============  ==============  ================================================
clocks        all             fails only on its pending row, which has
                              nothing left to cover (17 pins, 318 ps)
slack         32 of 39        setup -0.0327 ns, 3 endpoints (-1.2273, 73);
                              hold fast -0.1346 ns, 14 endpoints (-0.0564,
                              29); typical -0.1093 (-0.0453); slow -0.0643
                              (-0.0491)
electrical    7 of 19         slew at slow 143 pins, 16 of them output bond
                              pads (576); capacitance 8 SRAM read pins up
                              to 82.4 fF (9, 91.3 fF)
lvs           25 of 25        pass
routing       5 of 6          top_layer, the pending ``tool:`` row
others        pass            as in r08
============  ==============  ================================================

Findings
--------

- The stage found its cells by name in the database, where instance
  names keep escaped brackets: every SRAM and every register whose name
  has an index was silently left out of the design-rule repair (which is
  why round 2 resized nothing and the SRAM read pins kept their load).
  Fixed in the next commit: instances are found through the timer's own
  mapping, and every driver that is not resized is counted with its
  reason in the log.
- The stage's hold figure (+0.050 ns) was 0.18 ns better than sign-off's
  at the fast corner: its new clock buffers and hold buffers drive nets
  that have no extraction yet. A second round on a fresh extraction is
  the remedy (``r10-eco.rst``).
