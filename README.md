# Reedbuck-TRK

Reedbuck-TRK is a codeless GPS L2 carrier and chip-rate tracking chip in IHP
SG13G2 at 133 MHz. Two-bit I and Q samples at 40.92 Msps are kept for 1.2 ms
in a delay line of twelve 256x64 SRAMs and replayed four times per
half-millisecond segment through four correlator engines, so that 16 channels
are served. A loop unit with a 64x64 state SRAM closes 32 second-order loops
with Doppler aiding from an L1 baseband, and a byte-wide host link carries
configuration and aiding in and per-segment reports out. The design is one
flat level, `trk` (top `trk_chip` with the pad ring, core `trk_core`), at
`LAGS` = 2.

![Placed chip, cells coloured by unit](runs/layout.png)

The picture shows run r03-route after global routing with the committed
flow (wires not drawn): the pad ring, the twelve banks in two columns with
bands A (south), B and C between them, and the loop SRAM at the east of
band B. Engines are orange (0, 1) and blue (2, 3), the loop unit purple,
the host link green, the replay path red, the delay line brown and the
sample capture magenta.

## Status

The design is **not signed off**. The RTL is complete and frozen, and its
twelve-run bench, coverage and mutants pass. The layout flow runs with scan
chains through the clock tree and a clean global route. Detailed routing has
not yet converged, so no GDS has been signed off and the whole sign-off has
not been run on a routed layout (see Open). Figures below name the run and
commit that made them.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Replay of four passes | 40,920 cycles | 40,920 | f03-function, dc21e99 |
| Bench coverage | 90% lines and branches | 99.19% lines, 98.77% branches | f03-function, dc21e99 |
| Mutants caught | 85% overall, 70% control | 93% (28 of 30), 90% (18 of 20) | f03-function, dc21e99 |
| Cell count (estimate) | about 31,000 | 47,529 at `LAGS` 2, the nearest of 2, 3, 4 | s01-synth, 95d537e |
| Synthesized cells (limit 1.5 x 62,000) | at most 93,000 | 45,240 | r02-route, e1c528e |
| Starting utilization | 56% | 55.96% in the fixed outline | r03-route, 87a0d87 |
| Core aspect | at most 1.2 | 1.15 (fixed outline) | 87a0d87 |
| Core clock, placed (5% target) | WNS at least -0.375 ns | -0.23 ns, ideal clocks | r02-route |
| Core clock after the tree | 7.5 ns, slow corner, 5% OCV | WNS +0.17 ns, estimated wires | r03-route |
| Core clock after global route | 7.5 ns, slow corner, 5% OCV | WNS -0.19 ns, TNS -0.80 ns | r03-route |
| SRAM clock lead | about 1.0 ns, slow corner | 1.3 to 1.4 ns against the register tree mean | r03-route |
| SRAM input hold, no buffers | met | +0.41 ns slow, +0.18 ns fast | r02-route |
| Hold buffers | under 10% of cell area | 305 from the tree and 323 at global route; 2.02% in r02 with 1,358 | r03-route, r02-route |
| Global route overflow | none | 0 | r03-route |
| Equivalence, RTL match, gate simulation | pass | pass on the globally routed netlist | r02-route |
| Clock-domain crossings | listed schemes | pass | r02-route |
| Detailed routing | no markers | 444 router markers after 6 passes (committed flow), 433 where the loop SRAM meets the spine | r03-route, ad18761 |
| DRC, LVS, antenna on GDS | clean | LVS 24 of 25, antenna fails, DRC unfinished | r03-route, 6c13498 |
| Max transition, core nets | 1.2 ns | not measured on a routed design | - |
| Static IR drop | under 3% per rail | ir check passes | r03-route |
| Sign-off | SIGNOFF PASS | run whole except DRC; 21 checks pass, 6 fail (signoff/pending) | r03-route |

Closed:

- the specification (`doc/spec.rst`) with its floorplan, clocking and
  timing budget, the interface and access order (`doc/interface.rst`) and
  the review table (`doc/design_review.rst`);
- the packet-level reference model (self-test at `LAGS` 2, 3 and 5) and
  both Murphi models of the delay line (`runs/m01-murphi.rst`);
- the RTL at `LAGS` = 2, with its twelve-run bench, coverage and mutants
  passing in `signoff` (lock, design, bench, coverage, mutants); the runs
  `deadline_busy` (a first context build behind the previous segment's
  last update, review row 18) and `rst_judge` (mutant #106) were added;
- the four-state reset simulation (`make xcheck`), which passes;
- scan replacement and stitching: six chains of 1,965 to 1,966 (clk_core),
  334 (clk_samp) and 117 (clk_lnk) flip-flops;
- the floorplan check and `signoff --early`, which pass on the placement
  in the fixed outline;
- clock trees whose estimate agrees with the routed result: with clock nets
  on Metal4 and Metal5, every tree moved by 0.15 to 0.18 ns from the tree's
  estimate to global routing, where r02's register tree moved by 0.5 ns
  (review row 21);
- on r02's globally routed netlist: size, structure, crossings,
  equivalence, RTL match, gate simulation, placement and macros pass in
  `signoff`, and the scan shift simulation passes on all six chains;
- the hand-off views (`make handoff`: GDS, LEF, netlist, SPEF and Liberty
  per corner, SDC per mode), run so far only on a stand-in of the globally
  routed database.

Open:

- detailed routing does not converge. In run r03, without the Metal4
  keep-out, the markers stood at 839 after 9 passes, and 834 of 890 at pass
  5 lay over the loop SRAM: Metal4 wires shorted to its supply pins at its
  north and south edges, and TopMetal1 wires broke spacing on tracks that
  the technology LEF sets at 2.28 um for a width and spacing of 1.64 um.
  The committed flow closes Metal4 over the loop SRAM for both routers and
  sets the TopMetal1 tracks to 3.28 um. Its route, stopped after 6 passes,
  has no TopMetal1 marker and 444 in all, 433 of them in the one window
  where band B's east traffic now turns round the SRAM's west end; the next
  fix is a floorplan channel there (review row 19);
- no signed GDS exists, so DRC, LVS, antenna, IR drop, power and
  extracted timing are open. The seal ring and fill (`flow/finish_gds.py`,
  `make gds-finish`) have run only on a stand-in GDS of the unrouted
  placement, where the kit's density run went from 12 failing rules to
  none; and the whole `signoff run` has not been run;
- the revision B candidate list has run only on a clock-tree database
  with a stand-in SPEF;
- the engines are not held to the plan's bands: the flat netlist names only
  registers, so the placer spreads engines and the loop unit across bands
  (`runs/p02-place.rst`);
- a host that keeps the link busy with register reads for about 190 us can
  delay the loop unit's last update job of a segment into the next
  segment's deadline margin; the specification forbids it, and there is no
  test (review row 18);
- revision B (hold and transition ECO) has not started.

RTL freeze is declared at commit e1c528e; later RTL changes need a reason
from a report, a review or a failing test. The outline is fixed at commit
87a0d87: die 2,520 x 2,794 um (7,040,880 um2), core 1,780.32 x 2,052.54 um
at (370.08, 370.44). Runs r01 and r02 used the earlier 554-row core
(die 2,520 x 2,835 um).

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it signs the design off. It also needs
OpenROAD-flow-scripts with the ihp-sg13g2 platform (at `/opt/orfs/flow`),
OpenROAD, Yosys with `read_slang`, KLayout, Icarus Verilog, Verilator,
Python 3 with NumPy, and `rumur` for the protocol models.

## Test command

```
make ci
```

This runs the model's self-test, then side by side (19.5 minutes on 8
threads from a clean clone, with the flow the longer branch)
`signoff run signoff/trk.toml --only lock,design,bench,coverage,mutants` and
the flow through global placement, followed by the floorplan check
(`flow/check_floorplan.tcl`) and `signoff run --early` on the placed
database. The floorplan check fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply.

`make handoff` writes the hand-off views into `build/trk/handoff/` from the
final database. `make signoff` runs the whole flow to GDS from a clean checkout, then
`signoff run signoff/trk.toml` and the project's own checks: the floorplan
check on every stage, the hold-buffer area, the revision B candidate list,
the scan shift simulation (`make scan-sim`) and the four-state reset
simulation (`make xcheck`). `make model` runs the Murphi models of the delay
line outside CI.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification (with floorplan and clocking), interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking bench `trk_tb`, scan shift and four-state simulations |
| `model/` | Python reference model, case generator, Murphi models |
| `tests/cases/` | Bench vectors written by `model/gen_cases.py` |
| `constraints/` | SDC for the modes func and shift, and the flow |
| `flow/` | ORFS configuration, hooks and the project's layout checks |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `runs/` | Run table, run records and the layout picture |

`build/` is not part of the repository.
