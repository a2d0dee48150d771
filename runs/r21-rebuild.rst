.. ===========================================================================
.. r21-rebuild.rst : rebuild on a new machine, clock-pin step of the repair stage
.. ===========================================================================

r21-rebuild
===========

The build folder of run r20-signoff was gone, so revision A and derivative
S were built again from an empty folder with the committed flow (commit
3068ced's layout inputs): ``make revb`` for revision A at 10 threads and
``make s-finish`` for S at 8, side by side on a machine of 15 cores
(2.0 GHz) and 47 GB. The repair stage gained a clock-pin step for S's
open clocks item. No whole sign-off ran, and revision B's stage and S's
repair rounds had not started when this record was written.

Repeat on a new machine
-----------------------

Every database that finished is byte-identical to r19-relayout's:

=========================  ==========================================================================
File                       SHA-256, equal to r19-relayout's
=========================  ==========================================================================
A, base/3_3_place_gp.odb   c22b06d2e1d3c5b2ea3136cd07fb04efde3f8efcefb3747cdfbd16623148181f
A, base/5_route.odb        b1ab68e87ef4ec0b6565e1328705e8addd98b9dacab36b217f5b1a3861a7ce58
S, base/3_3_place_gp.odb   7bc185f04ce91c5fe9824b828181265286b18ea893e685aa1df3d63a1d3ff02a
=========================  ==========================================================================

This machine is slower. Revision A's detailed route took 2 h 39 min (global
placement 16 min, global route 12 min), against 97 minutes for the whole
flow in r19-relayout. S's detailed route reached 0 violations and was in its
antenna rounds, with iterations of about 22 minutes, four hours after the
start. A whole chain from an empty folder (revision A's flow, repair stage,
revision B's rounds and its sign-off with DRC) no longer fits in one
working day here.

Clock-pin step of the repair stage
----------------------------------

S's clocks item failed in r20-signoff on one register clock pin, 201.95 ps
at the typical corner against 150 ps, hung on a level-5 trunk net 85 um from
its buffer. The repair stage buffered only sinks beyond 150 um and held
clock pins to the 0.8 ns transition limit. A round now also counts the
register and clock-gate clock pins whose slew at the slow corner is past
150 ps among its targets, and puts them on a buffer of their own, grouped
as the far sinks are (commit ef20ff4). The stage times the slow and fast
corners only, and the slow corner's slews are the longer, so the pins meet
sign-off's typical limit with margin.

The first form took every non-buffer sink of a clock net, the clock inputs'
bond pads among them (class COVER, 0.206 ns at the slow corner), and put
buffers between the bond pads and their I/O cells. The round's detailed
route then stopped::

    [ECO] clock pin IO_BOND_pad_clk_core/pad at 0.2056 ns on clk_core
    [ECO] clock buffers for clock pins past 0.15 ns: 3, sinks moved onto them: 3
    [ERROR DRT-0218] Guide is not connected to design for net eco_clkpinnet_129054

With core cells only (commit 4ecda1f), revision A's first round reads::

    [ECO] targets: setup -0.7280 ns, hold -0.0894 ns, core nets past a slew or capacitance limit: 118, clock pins past 0.15 ns: 61
    [ECO] clock buffers for far sinks: 77, sinks moved onto them: 148
    [ECO] clock buffers for clock pins past 0.15 ns: 0, sinks moved onto them: 0
    [ECO] nets rerouted: 872

The 61 pins past 150 ps on the base layout are all among the 148 far sinks,
and the figures equal r19-relayout's first round (77 buffers, 872 nets). The
far-sink grouping is now one procedure for both steps; on a three-cell test
netlist it placed and named the far-sink buffers and nets exactly as the
earlier code did.

Tool rows
---------

``signoff run signoff/trk.toml --only routing -D variant=base`` (signoff
1.6d) on revision A's base layout still counts the 42 signal ports on the
bond pads' TopMetal2 as nets above TopMetal1 (``fail top_layer: 42 nets
above TopMetal1``), so the ``tool:`` rows stand.

Not run
-------

Revision A's repair rounds 2 and 3, revision B's rounds, S's antenna rounds
and repair stage, every whole sign-off run and ``make handoff`` had not run
to their end. So the clock-pin step has not yet been seen on S's layout,
and it is not yet shown that revision A's final database equals
r19-relayout's with the step in place; S's clocks item stays pending.
