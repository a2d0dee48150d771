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

Run r14-rebuild (commit 17be1c1, from an empty build folder): the flow, three
repair rounds (the fourth found round 3 met) and the whole `signoff run
signoff/trk.toml`, DRC included, gave 27 checks passing, DRC clean (3 of 3
items; 958 uncounted Pad.fR markers inside pad black boxes), LVS 25 of 25,
setup +0.061 ns and hold +0.053 ns in both modes at every corner, and
electrical and routing open only on their `tool:` rows. Its verdict was
SIGNOFF FAIL on one item, `record`: `runs/signoff.csv` did not exist yet.
A run with `--record` has not been made, so revision A is **not signed
off**. Revision B (`make revb`, variants revb1 and revb2) was built on it:
setup +0.066 ns, hold +0.033 ns under 60 ps, 0.97% of cells added or
resized, none moved; its sign-off without DRC was started and its result is
not recorded here. The table below is from earlier runs unless it names r14.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Replay of four passes | 40,920 cycles | 40,920 | f03-function, dc21e99 |
| Bench coverage | 90% lines and branches | 99.19% lines, 98.77% branches | f03-function, dc21e99 |
| Mutants caught | 85% overall, 70% control | 93% (28 of 30), 90% (18 of 20) | f03-function, dc21e99 |
| Cell count (estimate) | about 31,000 | 47,529 at `LAGS` 2, the nearest of 2, 3, 4 | s01-synth, 95d537e |
| Synthesized cells (limit 1.5 x 62,000) | at most 93,000 | 45,240 | r02-route, e1c528e |
| Starting utilization | 56% | 55.96% in the fixed outline | r12-eco4 (floorplan check), e31ac7d |
| Core aspect | at most 1.2 | 1.15 (fixed outline) | 87a0d87 |
| Core clock, placed (5% target) | WNS at least -0.375 ns | -0.23 ns, ideal clocks | r02-route |
| Core clock after global route | 7.5 ns, slow corner, 5% OCV | WNS 0.00 ns, TNS 0.00 ns (flow estimate) | r08-route, fbc8549 |
| SRAM clock lead | about 1.0 ns, slow corner | 1.3 to 1.4 ns against the register tree mean | r03-route |
| SRAM input hold, no buffers | met | +0.41 ns slow, +0.18 ns fast | r02-route |
| Hold buffers | under 10% of cell area | 1.50% (996 cells) on the final database | r12-eco4, e31ac7d |
| Revision B candidates | at most 2% of instances | 0.29% (no hold endpoint under 0.02 ns, 178 nets) | r12-eco4, e31ac7d |
| Global route overflow | none | 0 | r08-route, fbc8549 |
| Detailed routing | no markers | 0, and 0 antenna violations, after the flow and after each repair round | r08-route to r12-eco4 |
| Antenna, LVS on GDS | clean | antenna clean; LVS 25 of 25 items | r12-eco4, e31ac7d |
| DRC on GDS | clean | not run on r12; r08: every deck ended, no counted marker (only the recommended Pad.fR inside pad black boxes); sign-off's own verdict not written (its process ran out of memory) | r08-route, 224d1e9 |
| Max transition, core nets | 1.2 ns | every core pin within its limit at every corner (r08: 560 over); the 16 output bond pads 2.81 ns into 10 pF (tool row) | r12-eco4, e31ac7d |
| Clock-pin slew | 150 ps at typical | clocks check passes (r08: 17 pins over) | r12-eco4, e31ac7d |
| Static IR drop | under 3% per rail | 0.39% (4.6 mV) at 76.0 mW | r12-eco4, e31ac7d |
| Extracted setup and hold | met at slow and fast | setup +0.058 ns, hold +0.050 ns, both modes, three corners (r08: -1.227 and -0.056) | r12-eco4, e31ac7d |
| Sign-off | SIGNOFF PASS | r12 (every check but DRC and the function group, which passed on r10's full run of the same RTL): 22 pass, electrical and routing open as `tool:` rows; DRC not run on r12 | r12-eco4, e31ac7d |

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
- a routed GDS with seal ring and fill from the committed flow, rebuilt
  in an empty build folder with every figure repeated (run r08), and a
  repair stage on the routed database in four rounds on sign-off's
  extraction (runs r09 to r12): setup, hold, clock-pin slew and every core
  pin's slew and load met (r12); LVS passes (r08 to r12);
- Metal2 density: the kit's density deck, run by sign-off on r08's GDS,
  reports no marker (Metal2 global 39.4%, lowest 800 um window 25.75% by
  own reading), and the wells deck finds no NW.b1;
- the project's checks on r12's final database: floorplan check (with the
  base flow's placement for utilization), hold buffers 1.50%, revision B
  candidates 0.29%, scan shift through six chains, and the four-state
  reset simulation.

Open:

- DRC was not run on r12's GDS (2 h 45 min a run). On r08's, sign-off's
  decks all ran to their end with no marker that it counts, but its
  verdict was not written: its process was killed for want of memory
  beside other runs. r10's (round 2) was running when the records were
  written. DRC has no row in `signoff/pending`, since no deck has found a
  counted marker since r04;
- the 16 output bond pads are judged for slew into the 10 pF board load
  (2.81 ns at slow): their pads are listed under [[timing.macro_pin]], but
  the command refuses the bond pad's pin, which has no Liberty (a `tool:`
  row; even the kit's 30 mA pad gives about 2.4 ns there);
- the sign-off's routing item counts the 42 signal ports, which lie on the
  bond pads' TopMetal2, as nets above TopMetal1 (a `tool:` row); the
  floorplan check's routing-layers item stands in for it;
- the kit's deck marks, inside the bond pad and I/O cell black boxes that
  sign-off does not count, 958 Pad.fR markers (a recommended rule): the
  I/O cells carry their pad metal 3 um from the bond pad, where 7 um is
  recommended;
- the engines are not held to the plan's bands: the flat netlist names only
  registers, so the placer spreads engines and the loop unit across bands
  (`runs/p02-place.rst`);
- a host that keeps the link busy with register reads for about 190 us can
  delay the loop unit's last update job of a segment into the next
  segment's deadline margin; the specification forbids it, and there is no
  test (review row 18);
- revision B (hold and transition ECO) has not started; the repair stage
  resizes with nets kept, which is the form its ECO needs;
- the fourth repair round's path-buffer step is off in rounds 1 to 3,
  which ran before it existed (runs r10, r11), so a rebuild runs them as
  they ran. Round 1 rerun with the committed script gave a routed
  database identical to r10's, byte for byte (run r13); rounds 2 to 4
  have not been rerun.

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

This runs the model's self-test, then side by side (15 minutes from a
clean clone of e31ac7d with an empty home folder, with the flow the longer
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
simulation (`make xcheck`). Between the flow and the command it runs the
repair stage on the routed database in four rounds (`make eco4`, flow
variants `eco` to `eco4`, `flow/eco.mk`), each on sign-off's extraction
of the round before, and the command and the checks read the fourth.
Do not run `make -n` on these targets: their recipes call make, so a dry
run executes them. `make model` runs the Murphi models of the delay line outside
CI.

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
