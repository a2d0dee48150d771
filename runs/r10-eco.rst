.. ===========================================================================
.. r10-eco.rst : repair rounds 1 and 2 on r08, with the lookup fixed
.. ===========================================================================

r10-eco
=======

The repair stage of commit 503bee1 (cells found through the timer's
mapping) in two rounds: round 1 (variant ``eco``) on r08's routed database
with sign-off's extraction of r08, round 2 (variant ``eco2``) on round 1's
with a fresh extraction of round 1. 12 threads for the stage and its
finishing steps. Sign-off: round 1 with parasitics, slack, electrical and
clocks only; round 2 with every check, ``-j 8``.

The stage, by round
-------------------

=====================================  =================  =================
Step                                   Round 1            Round 2
=====================================  =================  =================
Setup at the start (extraction)        -1.2273 ns         -0.0434 ns
Hold at the start                      -0.0564 ns         -0.0811 ns
Far clock sinks buffered               165 on 92 buffers  none left
Drivers resized a step (rules)         223                10
Left unresized: pads, largest drive,   16, 24, 9          16, 5, 2
SRAM pins
Buffers past the largest drive         33                 7
Setup repair (resizing, pin swaps)     21 cells, +0.079   1 cell, +0.016
Hold buffers                           152                103
Nets rerouted                          1,166              259
Router markers, antenna violations     0, 0               0, 0
=====================================  =================  =================

Sign-off
--------

============  ==========================  ====================================
Check         Round 1                     Round 2 (every check)
============  ==========================  ====================================
slack         34 of 39: setup -0.0434 ns  38 of 39: setup -0.0377 ns, 3
              (3 endpoints), hold fast    endpoints (``dump_addr[0]`` to
              -0.0811 (7), typical        ``dump_word[29]``, a chain of
              -0.0609 (3); slow passes    sg13g2_buf_1 placement buffers);
                                          hold passes at every corner
electrical    11 of 19: slew at slow 42   slew at slow 17 pins: the 16 bond
              pins, 16 of them bond pads; pads and one SRAM input (bank 8,
              capacitance 2 SRAM read     ``A_DIN[62]``, 0.5955 ns against
              pins up to 70.7 fF          0.5952); capacitance one SRAM
                                          read pin, bank 5, 67.5 fF
clocks        pass (the pending row had   pass
              nothing left to cover)
lvs           -                           25 of 25
routing       -                           top_layer only (``tool:`` row)
drc           -                           at the records' writing, every
                                          deck had ended with no counted
                                          marker (958 Pad.fR inside pad black
                                          boxes, as r08) but the flat
                                          front-end deck, still running
others        -                           pass
============  ==========================  ====================================

The project's checks on round 2's final database: hold buffers 1.50% of
cell area (995 cells named hold<n>), revision B candidates 0.29% (no hold
endpoint under 0.02 ns, 178 nets), scan shift through all six chains, and
the floorplan check's items but one: its utilization item read the
placement database in the repaired variant's folder, where there is none
(``make signoff`` now names the base flow's, ``CHECK_PLACE_ODB``).

Findings
--------

- A second round on a fresh extraction repairs what the first round's
  unextracted nets hid: hold went from -0.081 ns to passing, and the
  slew pins other than the bond pads from 26 to one.
- Round 1's design-rule step left 24 nets on cells with no larger drive
  (xor2, nand3 and the like, which come only in one drive); those got a
  buffer, as did 9 SRAM read pins.
- A ``make -n`` of these targets ran their recipes, since each calls make
  in one shell line, and deleted round 1's results in the build folder;
  eco.mk now says so. Round 2's results were kept.
