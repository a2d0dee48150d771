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
open clocks item. No whole sign-off ran, and revision B's stage had not started when this
record was written.

Repeat on a new machine
-----------------------

Every database that finished is byte-identical to r19-relayout's:

=========================  ==========================================================================
File                       SHA-256, equal to r19-relayout's
=========================  ==========================================================================
A, base/3_3_place_gp.odb   c22b06d2e1d3c5b2ea3136cd07fb04efde3f8efcefb3747cdfbd16623148181f
A, base/5_route.odb        b1ab68e87ef4ec0b6565e1328705e8addd98b9dacab36b217f5b1a3861a7ce58
S, base/3_3_place_gp.odb   7bc185f04ce91c5fe9824b828181265286b18ea893e685aa1df3d63a1d3ff02a
S, base/5_route.odb        d777f3ad648bd5056b521830208ac799db60eaa33d633c014b0b5b37cd65fa50
=========================  ==========================================================================

This machine is slower. Revision A's detailed route took 2 h 39 min (global
placement 16 min, global route 12 min), against 97 minutes for the whole
flow in r19-relayout. S's detailed route, antenna rounds included, took 4 h 13 min. A whole chain from an empty folder (revision A's flow, repair stage,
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

S's first repair round with the step, on its routed base layout (the
table above), reads::

    [ECO] targets: setup -0.4886 ns, hold -0.0634 ns, core nets past a slew or capacitance limit: 157, clock pins past 0.15 ns: 38
    [ECO] clock buffers for far sinks: 74, sinks moved onto them: 123
    [ECO] clock pin u_core.bank[7].u_bank.rdata[14]$_DFF_PN0_/CLK at 0.2515 ns on clknet_7_99_0_clk_core_pad_regs
    [ECO] clock pin u_core.u_loop_unit.dump_word[19]$_DFF_PN0_/CLK at 0.1574 ns on clknet_6_47_0_u_core.clk_loop
    [ECO] clock pin u_core.engine[1].u_engine.next_car_rate[21]$_DFFE_PN0P_/CLK at 0.2471 ns on clknet_5_31_0_u_core.engine\[1\].u_engine.clk
    [ECO] clock buffers for clock pins past 0.15 ns: 3, sinks moved onto them: 3

The register that failed sign-off's clocks item (201.95 ps at typical) reads
247.1 ps at the slow corner here, so the slow corner's 150 ps leaves that
pin about 120 ps at typical. Two more pins go onto buffers of their own.
The round was still routing at the end of the session.

Tool rows
---------

``signoff run signoff/trk.toml --only routing -D variant=base`` (signoff
1.6d) on revision A's base layout still counts the 42 signal ports on the
bond pads' TopMetal2 as nets above TopMetal1 (``fail top_layer: 42 nets
above TopMetal1``), so the ``tool:`` rows stand.

Not run
-------

Revision A's repair rounds 2 and 3, revision B's rounds, S's repair
stage past its first round's repairs, every whole sign-off run and ``make
handoff`` did not run to their end. So no layout with the clock-pin step
has been through sign-off, and it is not yet shown that revision A's final
database equals r19-relayout's with the step in place; S's clocks item
stays pending.

``.ci/run`` passed from a clean clone of commit 534d0ef with an empty home
folder in 21 min 39 s, with the machine otherwise idle. The layout runs
above were stopped for it.
