.. ===========================================================================
.. r17-record.rst : revision A's whole sign-off with --record
.. ===========================================================================

r17-record
==========

The whole ``signoff run signoff/trk.toml -j 4 --record`` on run
r14-rebuild's final layout (variant ``eco``, round ``eco3``), unchanged
since r14's first whole run, whose only failing item was ``record``. It
ran beside revision B's whole run (r16-revb) from 15:32 to 19:14, 3 h 42
min, with its processes set first in line for the kernel's out-of-memory
killer so that revision B's run was kept. The machine's memory peaked at
38.9 GB of 47. The run used the bench before f04-function's case. The
tool's last lines::

    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN trk (not signed off): 27 passed; open: routing, electrical;
    not applicable: frozen, rebuilt, levels, faults, record

Electrical and routing fail only on their ``tool:`` rows, the 16 output
bond pads (2.812 ns slow, 1.835 typical, 1.298 fast, against 1.2) and the
42 ports on the bond pads' TopMetal2. DRC passed its 3 items in 12,666 s,
again with 958 uncounted Pad.fR markers inside the pad black boxes, and
LVS its 25.

Every figure of the run equals r14-rebuild's first whole run (setup
+0.060963 ns, hold +0.052946 ns, cell area 1,089,979 um2, wire length
4,340,586 um, IR drop 0.386%), except the bench's simulation time (11.4 s
against 10.7 s, with the machine shared). ``runs/signoff.csv`` now holds 14
figures under ``trk`` beside revision B's 15 under ``trk_revb``, and later
runs of either configuration are compared with them.

Before the run, the two ``tool:`` items were tried again with signoff
1.6d: the bond pad pin under [[timing.macro_pin]] is still refused ("matches
no macro or pad pin"), and the routing item still counts the 42 ports.
