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

The picture shows run r06-route's final database (wires and fillers not
drawn): the pad ring, the twelve banks in two columns with bands A (south),
B and C between them, the back-to-back bank rows one cell row apart, and
the loop SRAM near the top of band B's east half, below bank 7's register
strip. Engines are orange (0, 1) and blue (2, 3), the
loop unit purple, the host link green, the replay path red, the delay line
brown and the sample capture magenta.

## Status

The design is **not signed off**. The RTL is complete and frozen, and its
twelve-run bench, coverage and mutants pass. The committed flow routes the
full design with no overflow, no router marker and no antenna violation
(run r06-route, commits 7f76a59 and b55c911). On r06's GDS the sign-off's
antenna, IR, routing (apart from a fault of the command) and logic checks
pass, and so does LVS; slack, electrical and clocks fail, and DRC had not
finished when the records were written. DRC on r04 failed only on Metal2
density and two NWell spacings, which r06 addresses. Figures below
name the run and commit that made them.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Replay of four passes | 40,920 cycles | 40,920 | f03-function, dc21e99 |
| Bench coverage | 90% lines and branches | 99.19% lines, 98.77% branches | f03-function, dc21e99 |
| Mutants caught | 85% overall, 70% control | 93% (28 of 30), 90% (18 of 20) | f03-function, dc21e99 |
| Cell count (estimate) | about 31,000 | 47,529 at `LAGS` 2, the nearest of 2, 3, 4 | s01-synth, 95d537e |
| Synthesized cells (limit 1.5 x 62,000) | at most 93,000 | 45,240 | r02-route, e1c528e |
| Starting utilization | 56% | 55.96% in the fixed outline | r06-route, 7f76a59 |
| Core aspect | at most 1.2 | 1.15 (fixed outline) | 87a0d87 |
| Core clock, placed (5% target) | WNS at least -0.375 ns | -0.23 ns, ideal clocks | r02-route |
| Core clock after global route | 7.5 ns, slow corner, 5% OCV | WNS 0.00 ns, TNS 0.00 ns (flow estimate) | r06-route, 7f76a59 |
| SRAM clock lead | about 1.0 ns, slow corner | 1.3 to 1.4 ns against the register tree mean | r03-route |
| SRAM input hold, no buffers | met | +0.41 ns slow, +0.18 ns fast | r02-route |
| Hold buffers | under 10% of cell area | 1.12% (740 cells) on the final database | r06-route, 7f76a59 |
| Revision B candidates | at most 2% of instances | 0.76% (128 hold endpoints, 335 nets) | r06-route, 7f76a59 |
| Global route overflow | none | 0 | r06-route, 7f76a59 |
| Detailed routing | no markers | 0, and 0 antenna violations after 2 repair rounds | r06-route, 7f76a59 |
| Antenna, LVS on GDS | clean | antenna clean; LVS 25 of 25 items | r06-route, 7f76a59 |
| DRC on GDS | clean | r04: Metal2 density 31.59% (35%), nine 800 um windows 23.1 to 25.0% (25%), two NW.b1; r06 unfinished | r05-eco (r04's DRC), r06-route |
| Max transition, core nets | 1.2 ns | 560 core pins over, worst 2.06 ns (slow corner) | r06-route, 7f76a59 |
| Clock-pin slew | 150 ps at typical | 17 of 8,314 pins over, worst 318 ps | r06-route, 7f76a59 |
| Static IR drop | under 3% per rail | ir check passes | r06-route, 7f76a59 |
| Extracted setup and hold | met at slow and fast | setup -1.227 ns (loop unit), hold -0.056 ns (fast) | r06-route, 7f76a59 |
| Sign-off | SIGNOFF PASS | r06: slack, electrical, clocks fail, DRC unfinished; the other checks pass (signoff/pending) | r06-route, 7f76a59 |

Closed:

- the specification (`doc/spec.rst`) with its floorplan, clocking and
  timing budget, the interface and access order (`doc/interface.rst`) and
  the review table (`doc/design_review.rst`);
- the packet-level reference model (self-test at `LAGS` 2, 3 and 5) and
  both Murphi models of the delay line (`runs/m01-murphi.rst`);
- the RTL at `LAGS` = 2, with its twelve-run bench, coverage and mutants
  passing in `signoff` (lock, design, bench, coverage, mutants);
- the four-state reset simulation (`make xcheck`), which passes;
- scan replacement and stitching: six chains of 1,965 to 1,966 (clk_core),
  334 (clk_samp) and 117 (clk_lnk) flip-flops;
- the floorplan check and `signoff --early`, which pass on the placement
  in the fixed outline;
- clock trees whose estimate agrees with the routed result (review row 21);
- global and detailed routing of the committed flow (run r06-route): the
  loop SRAM sits 78.26 um below bank 7's pin edge with a strip held to 30%
  cell density during global placement and released before legalization
  (review row 19); the back-to-back bank rows stand one cell row apart;
- a routed GDS with seal ring and fill from the committed flow (run r06),
  with no router marker and no antenna violation; LVS passes (r04, r05,
  r06);
- the project's checks on r06's final database: floorplan check on every
  stage, hold buffers 1.12%, revision B candidates 0.76%, scan shift
  through six chains, four-state reset simulation.

Open:

- sign-off of run r06's routed GDS: setup misses by 1.227 ns in the loop
  unit, hold by 0.056 ns at the fast corner, 560 core pins over the 1.2 ns
  slew limit, 9 SRAM read pins over 64 fF and 17 clock pins over 150 ps at
  typical (`runs/r06-route.rst`). Over all nets the flow's global-route
  estimate of wire capacitance equals extraction, but nets of 50 to
  100 fF read 1.24 times higher extracted and a tenth of them twice or
  more, so the flow's repairs leave those on small buffers;
- DRC: r06's had not finished when the records were written. On r04 it
  failed on Metal2 density and two NWell spacings; r06's fill reads 37.7%
  globally, but five central 800 um windows, two fifths SRAM, still read
  23.4 to 24.9% against 25% (own reading of the GDS);
- the repair stage on the routed database (`make eco`, `flow/eco.tcl`,
  run r05) fixed the clock-pin slew but worsened setup, slew and hold, and
  is not part of `make signoff`; repair margins in the flow (run r07,
  judged at global route only) repaired 585 slew misses but left setup at
  -0.12 ns there, and are not adopted;
- the kit's deck marks, inside the bond pad and I/O cell black boxes that
  sign-off does not count, 958 Pad.fR markers (a recommended rule): the
  I/O cells carry their pad metal 3 um from the bond pad, where 7 um is
  recommended;
- the 16 output bond pads are judged for slew into the 10 pF board load
  (2.81 ns at slow): their pads are listed under [[timing.macro_pin]], but
  the bond pad cell has no Liberty and cannot be listed;
- the sign-off's routing item counts the 42 signal ports, which lie on the
  bond pads' TopMetal2, as nets above TopMetal1. This is listed as a fault
  of the command (`signoff/pending`), and the floorplan check's
  routing-layers item stands in for it;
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

This runs the model's self-test, then side by side (16 minutes from a
clean clone of 10fde6f with an empty home folder, with the flow the longer
branch)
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
line outside CI. `make eco` runs the repair stage on the routed database
(flow variant `eco`, `flow/eco.mk`); it is not part of the sign-off, since
it left timing worse in run r05.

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
