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

The picture shows run r04-route after global routing (wires not drawn):
the pad ring, the twelve banks in two columns with bands A (south), B and C
between them, and the loop SRAM near the top of band B's east half, below
bank 7's register strip. Engines are orange (0, 1) and blue (2, 3), the
loop unit purple, the host link green, the replay path red, the delay line
brown and the sample capture magenta.

## Status

The design is **not signed off**. The RTL is complete and frozen, and its
twelve-run bench, coverage and mutants pass. With the loop SRAM moved out
of the middle of band B (commit 6830e9c), the committed flow routes the
full design: global routing ends with no overflow and detailed routing with
no router marker or antenna violation (run r04-route). On r04's GDS the
sign-off's antenna, routing (apart from a fault of the command), IR and
logic checks pass, while slack, electrical and clocks fail, and LVS and DRC
had not finished when the session ended. Figures below name
the run and commit that made them.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Replay of four passes | 40,920 cycles | 40,920 | f03-function, dc21e99 |
| Bench coverage | 90% lines and branches | 99.19% lines, 98.77% branches | f03-function, dc21e99 |
| Mutants caught | 85% overall, 70% control | 93% (28 of 30), 90% (18 of 20) | f03-function, dc21e99 |
| Cell count (estimate) | about 31,000 | 47,529 at `LAGS` 2, the nearest of 2, 3, 4 | s01-synth, 95d537e |
| Synthesized cells (limit 1.5 x 62,000) | at most 93,000 | 45,240 | r02-route, e1c528e |
| Starting utilization | 56% | 55.96% in the fixed outline | r04-route, 6830e9c |
| Core aspect | at most 1.2 | 1.15 (fixed outline) | 87a0d87 |
| Core clock, placed (5% target) | WNS at least -0.375 ns | -0.23 ns, ideal clocks | r02-route |
| Core clock after global route | 7.5 ns, slow corner, 5% OCV | WNS -0.03 ns, TNS -0.18 ns | r04-route, 6830e9c |
| SRAM clock lead | about 1.0 ns, slow corner | 1.3 to 1.4 ns against the register tree mean | r03-route |
| SRAM input hold, no buffers | met | +0.41 ns slow, +0.18 ns fast | r02-route |
| Hold buffers | under 10% of cell area | 607 from the tree and 182 at global route; 0.91% on r03's final database | r04-route, r03-route |
| Global route overflow | none | 0 | r04-route, 6830e9c |
| Detailed routing | no markers | 0, and 0 antenna violations after 4 repair rounds | r04-route, 6830e9c |
| DRC, LVS, antenna on GDS | clean | antenna and routing clean; LVS and DRC unfinished at the end of the session | r04-route, 6830e9c |
| Max transition, core nets | 1.2 ns | 544 core pins over, worst 2.20 ns (slow corner) | r04-route, 6830e9c |
| Static IR drop | under 3% per rail | ir check passes | r04-route, 6830e9c |
| Extracted setup and hold | met at slow and fast | setup -1.13 ns (bank 7 read data), hold -0.152 ns (fast) | r04-route, 6830e9c |
| Sign-off | SIGNOFF PASS | r04: slack, electrical, clocks fail, LVS and DRC unfinished; the other checks pass (signoff/pending) | r04-route, 6830e9c |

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
- global and detailed routing of the committed flow (run r04-route): the
  loop SRAM sits 78.26 um below bank 7's pin edge with a strip held to 30%
  cell density, where mid-band it split band B's east half (review row 19);
- a routed GDS with seal ring and fill from the committed flow (run r04),
  with no router marker and no antenna violation.

Open:

- sign-off of run r04's routed GDS: setup misses by 1.13 ns on bank 7's
  read data, whose capture registers were partly placed south of the loop
  SRAM, hold by 0.152 ns on loop-unit scan inputs, 544 core pins over the
  1.2 ns slew limit and 84 clock pins over 150 ps at typical
  (`runs/r04-route.rst`). LVS and DRC had not finished when the session
  ended, and DRC has never finished on a routed GDS;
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

This runs the model's self-test, then side by side (17 minutes on 4
threads from a clean clone of 6830e9c, with the flow the longer branch)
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
