# Reedbuck-TRK

Reedbuck-TRK is a codeless GPS L2 carrier and chip-rate tracking chip in IHP
SG13G2 at 133 MHz. Two-bit I and Q samples at 40.92 Msps are kept for 1.2 ms
in a delay line of twelve 256x64 SRAMs and replayed four times per
half-millisecond segment through four correlator engines, so that 16 channels
are served. A loop unit with a 64x64 state SRAM closes 32 second-order loops
with Doppler aiding from an L1 baseband, and a byte-wide host link carries
configuration and aiding in and per-segment reports out. The design is one
flat level, `trk` (top `trk_chip` with the pad ring, core `trk_core`), at
`LAGS` = 2. It ships in two revisions from one layout: revision A, and
revision B, a hold and transition ECO on it for a fifteen-year
continuous-operation qualification. Derivative S is the same chip laid out
anew in a die 15% smaller, to revision B's targets.

![Routed chip, cells coloured by unit](runs/layout.png)

The picture shows revision A's final layout (run r19-relayout): the pad
ring, the twelve banks in two columns with bands A (south), B and C between
them, and the loop SRAM in band B's east half below bank 7's register
strip, with the wires on Metal4 to TopMetal1. Engines are orange (0, 1) and
blue (2, 3), the loop unit purple, the host link green, the replay path
red, the delay line brown and the sample capture magenta.

## Status

The present RTL mends three faults of the RTL that releases 1.0 to 1.1
carried (commits 9fdbf68 and 7ad5ed3, run f05-function):

- the loop update could not close a tracking loop, since its phase step was
  at most 1/512 cycle; the error is now taken times 2^16 before the shifts,
  the integrator has a 16-bit fraction and `LOOP_GAIN` resets to
  0x0E050E05 (specification, section 5.3);
- a `LOOP_GAIN` or `LOCK_THRESH` write between the two shifts of one loop
  update split it across two values; both shifts now come from a copy taken
  as each loop's update starts;
- a sample-domain restart near a FIFO write edge could tear the sample
  FIFO's write pointer; the packer and the FIFO's write side now stop on a
  `clk_samp` flag (section 3.6).

Each fault has a bench test that fails on the RTL before the fix
(`loop_pull_in`, `gain_write`, and the reset-crossing check `make rdc`,
which `make ci` runs), and `stop_on_word` guards the discard of a stopped
clock's last word. Revision A, revision B's ECO on it and derivative S were
laid out again from this RTL and went through their whole sign-off runs
with `--record` and the project's own checks: revision A in r20-signoff,
derivative S in r22-signoff, after the repair stage gained a step that
buffers clock pins past 150 ps (commits ef20ff4 and 4ecda1f), and
revision B in r23-signoff. Run r23-signoff built revision A and revision
B's stage again from an empty folder with the present flow (commit
7bbf63f), and every database and GDS came out byte-identical to
r19-relayout's and r20-signoff's, so revision A's verdict stands for the
present flow. All three end **SIGNOFF OPEN on the two `tool:` rows
alone**, the output bond pads' slew into the board load and the count of
ports on the bond pads' TopMetal2. So none is signed off, and every own
check passes on all three. Revision B's goals check shows its setup at or
above revision A's in every mode and at every corner. The figures below
are from those runs; `runs/signoff.csv` holds the recorded ones.

The layouts of the earlier RTL were released as 1.0 (commit 36bc4e1),
1.0.1 (ed8d06b, the same layouts with hand-off checks) and 1.1 (929731f,
adding derivative S). Their records are r14-rebuild to r18-release and
d03-signoff. No release has been cut from the present RTL.

## Targets

The table gives the specification's targets against revision A's and
revision B's measured figures. Revision A's are from r20-signoff and
revision B's from r23-signoff, whose layout of revision B is
byte-identical to r20-signoff's. Timing is sign-off's, on its own
extraction, with 5% OCV, in both modes (func, shift) at three corners.

| Target | Specification | Revision A | Revision B | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | OPEN on two `tool:` rows | OPEN on the same two `tool:` rows | r20-signoff, r23-signoff |
| Replay of four passes | 40,920 cycles | 40,920 | same RTL | r20-signoff |
| Bench coverage | 90% lines and branches | 98.97% lines, 98.62% branches | same RTL | f05-function (cd9de82) |
| Mutants caught | 85% overall, 70% control | 93.3% (28 of 30), 95% (19 of 20) | same RTL | f05-function (cd9de82) |
| Cell count (estimate) | about 31,000 | 45,518 synthesized at `LAGS` 2, the nearest of 2, 3, 4 | - | s01-synth, r20-signoff |
| Starting utilization | 56% | 56.12% | - | r20-signoff (floorplan check) |
| Core aspect | at most 1.2 | 1.15 | - | outline, 87a0d87 |
| Die area (goal) | at most 7,040,880 um2 | 7,040,880 um2 | 7,040,880 um2 | r20-signoff, r23-signoff |
| Setup, 133 MHz core, slow, 5% OCV | met; B no worse than A | +0.1914 ns | +0.3742 ns | r20-signoff, r23-signoff |
| Setup, every mode and corner | B no worse than A | lowest typ 3.004, fast 4.533, shift 3.723 ns | lowest typ 3.095, fast 4.589, shift 3.724 ns; shift fast 8.199 ns against A's 8.196 | r20-signoff, r23-signoff |
| Hold, every mode and corner | 40 ps (A), 60 ps (B) uncertainty | +0.0345 ns | +0.0311 ns | r20-signoff, r23-signoff |
| Port budgets and port skew | sample 1/10 ns, link 2/10 ns in, 12 ns out | met (slack and clocks checks) | met | r20-signoff, r23-signoff |
| Max transition, core nets | 1.2 ns (A), 0.8 ns (B) | none over | none over | r20-signoff, r23-signoff |
| Output bond pads into 10 pF | as core nets | 2.81 ns slow (`tool:` row) | 2.81 ns slow (`tool:` row) | r20-signoff, r23-signoff |
| Clock-pin slew | 150 ps at typical | 75.8 ps | within 150 ps (clocks 22 of 22) | r20-signoff, r23-signoff |
| Hold buffers | under 10% of cell area | 1.55% (1,030 cells) | 1.55% (1,043 cells) | r20-signoff, r23-signoff |
| ECO cells added or resized | at most 3% of A's | - | 0.96% (325 added, 266 resized), one inverter moved to legalize (listed) | r20-signoff, r23-signoff |
| Frozen clock tree, logic, pads, placement | unchanged | - | 8 of 8, one inverter one site east (listed) | r20-signoff, r23-signoff |
| Equivalence | proved | netlist and RTL, all points proved | netlist and RTL, all points proved | r20-signoff, r23-signoff |
| Static IR drop | under 3% per rail | 0.415% (4.98 mV) | 0.415% (4.98 mV) | r20-signoff, r23-signoff |
| DRC on GDS | clean | 0 counted (958 uncounted Pad.fR) | 0 counted (958 uncounted Pad.fR) | r20-signoff, r23-signoff |
| LVS on GDS | clean | 25 of 25 | 25 of 25 | r20-signoff, r23-signoff |
| Router markers, antenna | none | 0, pass | 0, pass | r20-signoff, r23-signoff |

## Derivative S

Derivative S is the same chip in a smaller die for die cost
(specification, section 12): the RTL, SRAMs, pads, clocks, modes and port
budgets in 2,520 x 2,382 um, laid out anew to revision B's hold
uncertainty and transition limit (`flow/config_s.mk`, `make signoff-s`).
Its outline was chosen at global route in run d02-grt (commit 360d9f4).
The present layout of S is from run r22-signoff (S's base layout from
r19-relayout, repair stage with the clock-pin step).

| Target | Specification | Derivative S | Run |
|---|---|---|---|
| Die area (goal) | at most 6,130,000 um2 | 6,002,640 um2 | d02-grt, r20-signoff |
| Starting utilization | at least 68%, aimed at 70% | 70.25% | r20-signoff (floorplan check) |
| Core aspect | at most 1.2 | 1.085 | d02-grt |
| Setup, every mode and corner | met | +0.1083 ns (func slow), lowest shift 2.997 ns | r22-signoff |
| Hold, every mode and corner | 60 ps uncertainty | +0.0436 ns (fast) | r22-signoff |
| Max transition, core nets | 0.8 ns | none over | r22-signoff |
| Clock-pin slew | 150 ps at typical | within 150 ps (clocks 22 of 22) | r22-signoff |
| Hold buffers | under 10% of cell area | 1.01% after the tree, 1.53% (1,033) at the end | r22-signoff |
| Density at SRAM data-out edges and FIFOs | at most 0.75 | highest 0.737 (bank 1, final) | r22-signoff |
| Static IR drop | under 3% per rail | 0.56% VDD (6.67 mV), 0.39% VSS (4.63 mV) | r22-signoff |
| LVS, equivalence | clean, proved | 25 of 25, every point proved | r22-signoff |
| DRC on GDS | clean | 0 counted (958 uncounted Pad.fR) | r22-signoff |
| Sign-off verdict | SIGNOFF PASS | OPEN on the two `tool:` rows alone | r22-signoff |

## Closed

- the specification (`doc/spec.rst`) with its floorplan, clocking, timing
  budget, revision B and derivative S, the interface and access order
  (`doc/interface.rst`), the review table (`doc/design_review.rst`) and
  the integration notes (`doc/integration.rst`);
- the packet-level reference model and both Murphi models of the delay
  line (`runs/m01-murphi.rst`);
- the RTL at `LAGS` = 2 with its twelve-run bench, coverage and mutants
  passing, the three fixes with tests that fail before them, the
  reset-crossing check in CI, and the four-state reset simulation
  (f05-function);
- the committed flow to a routed GDS with seal ring and fill and the
  repair stage as one rule (r22-signoff: two rounds for revision A and
  for S, a third finding the second met);
- revision B as an ECO on revision A's final layout (`flow/revb.tcl`,
  `make revb`): hold met with 60 ps, every core pin within 0.8 ns, and
  setup held to revision A's in every mode and corner by a sizing round
  a mode (`flow/revb_ports.tcl`); frozen, equiv and rtl pass;
- the whole sign-off runs of revision A (r20-signoff), revision B
  (r23-signoff) and derivative S (r22-signoff), each OPEN on the two
  `tool:` rows alone, with revision B's setup at or above revision A's in
  every mode and at every corner, and every own check on all three
  layouts: floorplan check, hold buffers, scan shift through all six
  chains, the revision B candidate list on revision A, S's densities, and
  the four-state reset simulation (r20-signoff, r22-signoff,
  r23-signoff);
- the hand-off views of all three layouts with their manifests (`make
  handoff`, r22-signoff).

## Open

- none of the three layouts is signed off. Each fails two items that
  stand in `signoff/pending` as faults of the command, tried again with
  signoff 1.6d in r20-signoff, r21-rebuild, r22-signoff (S) and
  r23-signoff (B):
  - the 16 output bond pads are judged for slew into the 10 pF board load
    (2.81 ns slow, 1.84 typical, 1.30 fast). Their pads are listed under
    [[timing.macro_pin]], but the command refuses the bond pad's pin,
    which has no Liberty. Even the kit's 30 mA pad gives about 2.4 ns
    there. Every core pin meets its limit;
  - sign-off's routing item counts the 42 signal ports, which lie on the
    bond pads' TopMetal2, as nets above TopMetal1. The floorplan check's
    routing-layers item stands in for it and passes on every layout;
- the repair stage's clock-pin step judges clock pins at the slow corner
  against the clocks check's typical-corner limit, which is stricter than
  sign-off, and it repairs in the stage what the tree builder causes by
  hanging registers on trunk nets (a fix in `flow/cts_post.tcl` would
  change every base layout);
- S's repair rounds load the global routes before the stage
  (`flow/eco_routes.tcl`), since without them its third round crashed
  OpenROAD in the sizer; revision A's rounds run `flow/eco.tcl` alone, as
  they were built, and were not tried with the wrapper (r20-signoff);
- revision B's sizing round checks hold only in the mode that it repairs;
  func hold after its one change is judged by sign-off alone;
- the RTL's S_STORE_AID default branch became unreachable with the
  loop-update fix (f05-function); it is left for the next RTL change;
- the bench's aiding case abandons a `READ_REG` and sends the next packet
  12 us later, which the 45 us rule of specification 4.3 no longer allows;
  it passes because the loop unit has no job at that point;
- `gain_write` checks that the two shifts of an update come from one
  `LOOP_GAIN` value, but not when `LOCK_THRESH` is read; the reset-crossing
  check reads the elaborated RTL, not the scan-inserted netlist;
- `make signoff-s` has not been run as one command from a clean checkout;
  S's floorplan check at global placement is not in CI, since S's
  synthesis, floorplan and global placement took about 12 minutes in
  d02-grt, which would take CI from about 16 to about 28 minutes;
- the kit's back-end deck marks 958 Pad.fR markers (a recommended rule)
  inside the pad black boxes, which sign-off does not count: the I/O cells
  carry their pad metal 3 um from the bond pad, where 7 um is recommended;
- three surviving mutants that no port-level test in the functional mode
  can catch (f05-function): a test-mode pin held at 0 on one clock gate
  (scan only), a handshake flag without reset (equivalent in effect) and a
  valid bit held at 1 (needs a replay gap that the specification
  excludes);
- the engines and the loop unit are not held to the plan's bands
  (specification, section 9.2; `runs/p02-place.rst`), and each band's
  write-data register set drives four SRAMs up to 1 mm apart (review row
  20, setup +3.29 ns and hold +0.40 ns at worst in r20-signoff);
- the equivalence checks compare the functional mode only (`scan_en` and
  `test_mode` at 0, scan outputs not compared); scan is covered by the scan
  shift simulation, and capture in test mode is neither timed nor
  simulated;
- the cell count is 45,518 synthesized cells at `LAGS` = 2, the nearest of
  2, 3 and 4 to the specification's estimate of about 31,000 (s01-synth);
  the locked limit `cells` = 62,000 is twice that estimate.

RTL freeze is declared at commit e1c528e; later RTL changes need a reason
from a report, a review or a failing test. The changes of 9fdbf68 and
7ad5ed3 each answer a failing test (f05-function). The outline is fixed at
commit 87a0d87: die 2,520 x 2,794 um (7,040,880 um2), core 1,780.32 x
2,052.54 um at (370.08, 370.44).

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

This runs the model's self-test and the reset-crossing check of the
sample side (`make rdc`, `tests/rdc/rdc_check.py`), then side by side
`signoff run signoff/trk.toml --only lock,design,bench,coverage,mutants` and
the flow through global placement, followed by the floorplan check
(`flow/check_floorplan.tcl`) and `signoff run --early` on the placed
database. The floorplan check fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply.
The reset-crossing check fails when a flip-flop that the chip reset alone
resets takes data or an enable from logic that the sample-domain restart
clears asynchronously, other than through the run flag. `.ci/run` passed
in 12 min 31 s from a clean clone of 7bbf63f with an empty home folder,
beside revision A's flow at 10 threads on the 15-core machine of
r23-signoff. On the slower machine of r21-rebuild and r22-signoff it took
23 min 8 s alone, over its 20-minute aim.

## Building and signing off

`make signoff` builds and signs off both revisions from a clean checkout.
For revision A it runs the flow to GDS (10 threads), then the repair stage
on the routed database (`flow/eco.mk`, 12 threads): rounds of
`flow/eco.tcl` on sign-off's extraction of the round before, until a
round finds its source meeting setup, hold and every core pin's slew and
load, at most four, the last linked as variant `eco`. For revision B it
runs `flow/revb.tcl` on revision A's final database in the same kind of
rounds, then one round a mode of `flow/revb_ports.tcl`, which sizes up
cells on paths whose setup fell below revision A's goals (`make revb`, 6
threads, variant `revb`). It then runs
`signoff run signoff/trk.toml` and `signoff run signoff/trk_revb.toml` and
the project's own checks on each revision: the floorplan check, the
hold-buffer area, the scan shift simulation (`make scan-sim`), the
revision B candidate list on revision A, and the four-state reset
simulation (`make xcheck`). On a 15-core machine with 47 GB a clean
rebuild of release 1.0 took about 9 h 45 min in that order: the flow
81 min, the repair rounds 73 min, revision B's rounds 70 min, revision A's
whole run with its own checks 3 h 8 min and revision B's 2 h 51 min, most
of each in DRC (run r18-release). Run side by side where they are
independent (revision B's rounds beside revision A's sign-off) it took
6 h 35 min. In r20-signoff revision A's whole run with its own checks
took 3 h 44 min and S's run 2 h 6 min, beside revision B's, whose run had
not ended after 3 h 50 min. A stage is redone only when the
content of its inputs changes. Do not run `make -n` on these targets:
their recipes call make, so a dry run executes them.

`make handoff` writes the views of revisions A and B and derivative S (GDS,
LEF, Liberty and SPEF per corner, netlist, SDC per mode) with a checksum
manifest into `build/trk/handoff/revA`, `revB` and `revS`, and checks
them (36 files); `doc/integration.rst` holds the integration notes.
`make wdata-slack` reads the write-data paths into the SRAMs from a whole
run. `make model` runs the Murphi models of the delay line outside CI.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification (with floorplan, clocking, revision B and derivative S), interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking bench `trk_tb`, scan shift and four-state simulations |
| `model/` | Python reference model, case generator, Murphi models |
| `tests/cases/` | Bench vectors written by `model/gen_cases.py` |
| `constraints/` | SDC for the modes func and shift and both revisions |
| `flow/` | ORFS configurations of `trk` and `trk_s`, hooks, repair and revision B stages, hand-off, the project's layout checks and readings |
| `signoff/` | Sign-off configurations of both revisions and derivative S, locked limits, open items |
| `runs/` | Run table, run records, recorded sign-off figures and the layout picture |

`build/` is not part of the repository.
