.. ===========================================================================
.. r11-eco3.rst : repair round 3
.. ===========================================================================

r11-eco3
========

Round 3 of the repair stage (variant ``eco3``, same script as r10; make
targets of c865848) on
round 2's routed database with sign-off's extraction of round 2; 12
threads. Sign-off with every check but DRC and the function group,
``-j 6``. Round 4 (r12) followed it.

The stage
---------

Round 2's result read with its extraction: setup -0.0377 ns, hold
+0.0503 ns, 18 failing nets: the 16 pads, one net on a cell with no
larger drive (the SRAM input of bank 8) and one SRAM read pin (bank 5).
Each got a buffer. Setup repair found no cell to size up and swapped pins
on two instances (+0.012 ns in the stage's timing, RSZ-0062: not all
repaired); hold needed nothing. 8 nets rerouted, 0 router markers, 0
antenna violations.

Sign-off
--------

============  ==============  ================================================
Check         Items passed    Result (round 2 in brackets)
============  ==============  ================================================
slack         38 of 39        setup -0.066 ns, 3 endpoints, 0.136 ns in all:
                              ``aiding.set_tag[0]`` to ``scaler.addend[18]``
                              through nets of 302 and 242 fF on sg13g2_buf_2
                              placement buffers (-0.0377 ns on another loop
                              unit path); hold passes at every corner
electrical    13 of 19        only the 16 output bond pads (17 pins and one
                              SRAM read pin)
clocks        pass            (pass)
routing       5 of 6          top_layer only, the pending ``tool:`` row
others        pass            see the run table
============  ==============  ================================================

Setup moved onto a path that was not failing in round 2's extraction. The
round changed two buffers, two pin swaps and eight nets; which of them
slowed this path was not traced. Pin swaps are judged on the old net's
extraction, which is one candidate. The repair by resizing stops short of
its 0.05 ns margin on the loop unit, whose paths carry long nets on small
placement buffers: the timer's repair sized none of those buffers.

DRC was not run on this GDS. Round 4 (``r12-eco4.rst``) sizes up the
buffers of such paths first, and closes setup.
