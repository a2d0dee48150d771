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

The picture shows revision A's final layout (run r14-rebuild): the pad
ring, the twelve banks in two columns with bands A (south), B and C between
them, and the loop SRAM in band B's east half below bank 7's register
strip, with the wires on Metal4 to TopMetal1. Engines are orange (0, 1) and
blue (2, 3), the loop unit purple, the host link green, the replay path
red, the delay line brown and the sample capture magenta.

## After release 1.1

Three faults of the frozen RTL were mended after release 1.1, at commits
9fdbf68 and 7ad5ed3 (run f05-function):

- the loop update could not close a tracking loop, since its phase step was
  at most 1/512 cycle and its integral-to-proportional ratio was fixed by
  the units; the error is now taken times 2^16 before the shifts, the
  integrator has a 16-bit fraction and `LOOP_GAIN` resets to 0x0E050E05
  (specification, section 5.3);
- a `LOOP_GAIN` or `LOCK_THRESH` write between the two shifts of one loop
  update split it across two values; both shifts now come from a copy taken
  as each loop's update starts;
- a sample-domain restart within a few hundred picoseconds of a FIFO write
  edge could tear the sample FIFO's write pointer; the packer and the
  FIFO's write side now stop on a `clk_samp` flag (section 3.6).

Each fault has a bench test that fails on the RTL before the fix
(`loop_pull_in`, `gain_write`, and the reset-crossing check `make rdc`,
which `make ci` runs), and `stop_on_word` guards the new discard of a
stopped clock's last word. The bench keeps twelve runs, its coverage is
98.97% of lines and 98.62% of branches, and 28 of 30 mutants are caught.

The RTL change needs new layouts of revisions A and B and of derivative S
(run r19-relayout, the layout inputs of commit 7ad5ed3). Revision A's flow
and repair stage are done: sign-off's extraction gives setup +0.1914 ns and
hold +0.0345 ns, with every core net within its limits, after two repair
rounds. Its whole sign-off run had passed 25 checks, LVS included, with only the
two `tool:` rows open, and was still in DRC when this commit was made.
Revision B's three ECO rounds on that layout are done (0.96% of cells
added or resized, none moved), and sign-off's slack, electrical and frozen
checks give setup +0.374 ns and hold +0.031 ns with 60 ps, frozen 7 of 7,
and only the bond pads over their slew limit; its whole run has not been
made. S's repair rounds were still running. So no layout of the present
RTL has a sign-off verdict yet, and the figures of A, B and S in the
tables below are those of releases 1.0.1 and 1.1, whose RTL is that
before the fixes. No release has been cut from the present RTL.

## Release 1.0

Release 1.0 is commit 36bc4e1 (tagged `release-1.0` where the tag has been
fetched). It hands both revisions to chip integration, with their GDS and
hand-off views (`make handoff`), the ECO script `flow/revb.tcl` with its
equivalence proof (`runs/r16-revb.rst`) and the run records in `runs/`.
Both revisions were built from one layout, made from an empty build folder
by the committed flow (run r14-rebuild), and each passed every check of its
whole sign-off run, DRC and LVS included, except the two items that stand
open as faults of the `signoff` command (`tool:` rows in `signoff/pending`).
Both verdicts are therefore **SIGNOFF OPEN, and neither revision is signed
off**. Revision B keeps or improves revision A's setup slack in every mode
and at every corner. The final databases are variant `eco` (round `eco3`)
for revision A and variant `revb` (round `revb2`) for revision B, under
`build/trk/results/ihp-sg13g2/trk/`.

Release 1.0.1 adds records and hand-off checks to release 1.0 and changes
no RTL, constraint, flow stage of revisions A and B or layout (run
r18-release): the worst paths of both signed layouts, a checksum manifest
of each revision's views, a GDS written without timestamps, and a clean
rebuild whose databases repeat those of another machine byte for byte.
Release 1.0.1 is commit ed8d06b. Later commits add derivative S and
change nothing that revisions A and B build from. The hand-off GDS files
of release 1.0.1 (run r18-release) have these SHA-256 checksums:

| Revision | `trk_chip.gds`, SHA-256 |
|---|---|
| A | 99b14ba33d030bae1d74c91fd2c84a4955b3cf07078950ad4c1c1f7f3dce7780 |
| B | 491776579942c85533012c46ed903df759b6a73d64039796f89b6c1af856ed01 |

## Targets

The table gives the specification's targets against the measured figures
of both revisions of release 1.0.1, whose layouts carry the RTL from before
the fixes above. Revision A's layout figures are from run r14-rebuild
(layout of commit 442a884) and its recorded whole run r17-record;
revision B's are from run r16-revb (stage of commit f1ffd19). Both whole
runs were made at commit 8a9c3a5. Its flow stages, constraints, RTL and
sign-off configurations are unchanged in this release; later commits
changed the bench (f04-function), the hand-off, reports and documents.
Timing is
sign-off's, on its own extraction, with 5% OCV, in both modes (func,
shift) at three corners.

| Target | Specification | Revision A | Revision B | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | OPEN on two `tool:` rows | OPEN on two `tool:` rows | r17-record, r16-revb |
| Replay of four passes | 40,920 cycles | 40,920 (also on the present RTL) | same RTL | r17-record, f05-function |
| Bench coverage | 90% lines and branches | 99.19% lines, 98.77% branches; present RTL 98.97%, 98.62% | same RTL | f04-function (9c01a13), f05-function (cd9de82) |
| Mutants caught | 85% overall, 70% control | 93.3% (28 of 30), 95% (19 of 20); present RTL the same | same RTL | f04-function (9c01a13), f05-function (cd9de82) |
| Cell count (estimate) | about 31,000 | 47,529 at `LAGS` 2, the nearest of 2, 3, 4 | - | s01-synth, 95d537e |
| Starting utilization | 56% | 55.96% | - | r14-rebuild (floorplan check), 442a884 |
| Core aspect | at most 1.2 | 1.15 | - | outline, 87a0d87 |
| Die area (goal) | at most 7,040,880 um2 | 7,040,880 um2 | 7,040,880 um2 | r17-record, r16-revb |
| Setup, 133 MHz core, slow, 5% OCV | met; B no worse than A | +0.0610 ns | +0.0661 ns | r17-record, r16-revb |
| Setup, every mode and corner | B no worse than A | lowest typ 2.913, fast 4.476, shift 3.609 ns | typ 2.915, fast 4.516, shift 3.867 ns | r17-record, r16-revb |
| Hold, every mode and corner | 40 ps (A), 60 ps (B) uncertainty | +0.0529 ns | +0.0327 ns | r17-record, r16-revb |
| Port budgets and port skew | sample 1/10 ns, link 2/10 ns in, 12 ns out | met (slack and clocks checks) | met | r17-record, r16-revb |
| Max transition, core nets | 1.2 ns (A), 0.8 ns (B) | worst 1.077 ns, none over | worst 0.724 ns, none over | r14-rebuild, r16-revb |
| Output bond pads into 10 pF | as core nets | 2.81 ns slow (`tool:` row) | 2.81 ns slow (`tool:` row) | r17-record, r16-revb |
| Clock-pin slew | 150 ps at typical | 80.5 ps | 78.0 ps | r17-record, r16-revb |
| Hold buffers | under 10% of cell area | 1.52% (1,011 cells) | 1.52% (1,022 cells) | r14-rebuild, r16-revb |
| ECO cells added or resized | at most 3% of A's | - | 0.96% (343 added, 246 resized), 0 moved | r16-revb |
| Frozen clock tree, logic, pads, placement | unchanged | - | 7 of 7, no exception | r16-revb |
| Equivalence | proved | netlist and RTL, all points proved | netlist and RTL, all points proved | r17-record, r16-revb |
| Static IR drop | under 3% per rail | 0.386% (4.63 mV) | 0.387% (4.64 mV) | r17-record, r16-revb |
| DRC on GDS | clean | 0 counted (958 uncounted Pad.fR) | 0 counted (958 uncounted Pad.fR) | r17-record, r16-revb |
| LVS on GDS | clean | 25 of 25 | 25 of 25 | r17-record, r16-revb |
| Router markers, antenna | none | 0, pass | 0, pass | r17-record, r16-revb |

## Derivative S

Derivative S is the same chip in a smaller die for die cost
(specification, section 12): the RTL, SRAMs, pads, clocks, modes and port
budgets in 2,520 x 2,382 um, laid out anew to revision B's hold
uncertainty and transition limit (`flow/config_s.mk`, `make signoff-s`).
Its figures below are those of release 1.1, laid out from the RTL before
the fixes above, and are from runs d02-grt (floorplan, commit 360d9f4) and
d03-signoff (the layout and sign-off configuration of commit 360d9f4,
with the pending rows of ed8d06b).
Its whole run (`--record`) gives **SIGNOFF OPEN on the two `tool:` rows
alone**, like revisions A and B, so S is not signed off either; every
other check passes, DRC and LVS included. Release 1.1, commit 929731f,
adds S to release 1.0.1 and leaves revisions A and B as they are.

| Target | Specification | Derivative S | Run |
|---|---|---|---|
| Die area (goal) | at most 6,130,000 um2 | 6,002,640 um2 | d02-grt |
| Starting utilization | at least 68%, aimed at 70% | 70.05% | d02-grt (floorplan check) |
| Core aspect | at most 1.2 | 1.085 | d02-grt |
| Global-route overflow at the released reserves | none | 0 | d02-grt |
| Setup, every mode and corner | met | +0.2031 ns (func slow), lowest shift 3.420 ns | d03-signoff |
| Hold, every mode and corner | 60 ps uncertainty | +0.0500 ns (fast) | d03-signoff |
| Max transition, core nets | 0.8 ns | worst 0.719 ns, none over | d03-signoff |
| Hold buffers | under 10% of cell area | 1.15% after the tree, 1.92% (1,294) at the end | d03-signoff |
| Density at SRAM data-out edges and FIFOs | at most 0.75 | highest 0.749 (transmit FIFO, final) | d03-signoff |
| Static IR drop | under 3% per rail | 0.535% VDD, 0.413% VSS | d03-signoff |
| LVS, equivalence | clean, proved | 25 of 25, every point proved | d03-signoff |
| DRC on GDS | clean | 0 counted (958 uncounted Pad.fR) | d03-signoff |
| Sign-off verdict | SIGNOFF PASS | OPEN on two `tool:` rows | d03-signoff |

## Closed

- the specification (`doc/spec.rst`) with its floorplan, clocking, timing
  budget and revision B, the interface and access order
  (`doc/interface.rst`), the review table (`doc/design_review.rst`) and
  the integration notes (`doc/integration.rst`);
- the packet-level reference model and both Murphi models of the delay
  line (`runs/m01-murphi.rst`);
- the RTL at `LAGS` = 2, frozen, with its twelve-run bench, coverage and
  mutants passing (f04-function), and the four-state reset simulation;
- after release 1.1, the loop update's scaling, the gain copy per loop
  update and the sample side's synchronous run flag, each with a test that
  fails on the RTL before it, the reset-crossing check in CI, and the
  specification, model and interface brought to them (f05-function);
  revision A laid out again from them through its repair stage
  (r19-relayout);
- the committed flow to a routed GDS with seal ring and fill, rebuilt
  from an empty build folder (r14-rebuild; its routed base is
  byte-identical to r08's), and the repair stage as one rule, which closed
  in three rounds;
- revision A's whole sign-off: every check passes, DRC and LVS included,
  but the two `tool:` rows (r14-rebuild, r17-record), and its figures are
  recorded in `runs/signoff.csv`;
- revision B as an ECO on revision A's final layout (`flow/revb.tcl`,
  `make revb`): setup no worse than revision A's anywhere, hold met with
  60 ps, every core pin within 0.8 ns, 0.96% of cells added or resized
  (sign-off's count) and none moved; frozen, equiv and rtl pass, and its whole sign-off passes but
  the two `tool:` rows (r16-revb);
- the project's own checks on both revisions: floorplan check, hold
  buffers, scan shift through all six chains, the revision B candidate
  list on revision A, and the four-state reset simulation;
- derivative S (`flow/config_s.mk`): outline of 6,002,640 um2 at 70.05%
  chosen at global route (d02-grt), routed, repaired and through its whole
  sign-off with every check passing but the two `tool:` rows
  (d03-signoff), own checks passing, hand-off views written;
- the hand-off views of both revisions (`make handoff`, with a checksum
  manifest per revision), the GDS written without
  timestamps, and the worst paths of both signed layouts (r18-release);
- a clean rebuild of release 1.0 whose databases equal another machine's
  byte for byte, and whose placement and routed base are unchanged by
  derivative S's settings in the shared scripts (r18-release).

## Open

- on the present RTL, revision A's whole sign-off run has no verdict (it
  was in DRC), revision B's whole run has not been made, and derivative
  S's repair rounds were running with no sign-off (r19-relayout); until they are, the released GDS of B and S
  carry the RTL from before the fixes, and no release has been cut from
  the present RTL. `make handoff` has not been run on the new layouts;
- the RTL's S_STORE_AID default branch became unreachable with the
  loop-update fix (f05-function); it is left for the next RTL change;
- the bench's aiding case abandons a `READ_REG` and sends the next packet
  12 us later, which the 45 us rule of specification 4.3 no longer allows;
  it passes because the loop unit has no job at that point;
- derivative S stands SIGNOFF OPEN on the same two `tool:` rows
  (`trk_s:electrical`, `trk_s:routing:top_layer`); `make signoff-s` has
  not been run as one command from a clean checkout; S's floorplan check
  at global placement is not in CI, since S's synthesis, floorplan and global
  placement took about 12 minutes in d02-grt, which would take CI from
  about 16 to about 28 minutes;
- the 16 output bond pads are judged for slew into the 10 pF board load
  (2.81 ns slow, 1.84 typical, 1.30 fast). Their pads are listed under
  [[timing.macro_pin]], but the command refuses the bond pad's pin, which
  has no Liberty (`tool:` rows `trk:electrical` and `trk_revb:electrical`,
  tried again with signoff 1.6d on r14). Even the kit's 30 mA pad gives
  about 2.4 ns there. Every core pin meets its limit in both revisions;
- sign-off's routing item counts the 42 signal ports, which lie on the
  bond pads' TopMetal2, as nets above TopMetal1 (`tool:` rows
  `trk:routing:top_layer` and `trk_revb:routing:top_layer`). The floorplan
  check's routing-layers item stands in for it and passes on both
  revisions;
- so neither revision is signed off: both verdicts are SIGNOFF OPEN on
  those two rows alone;
- the kit's back-end deck marks 958 Pad.fR markers (a recommended rule)
  inside the pad black boxes, which sign-off does not count: the I/O cells
  carry their pad metal 3 um from the bond pad, where 7 um is recommended;
- three surviving mutants that no port-level test in the functional mode
  can catch (f04-function, the same three in f05-function): a test-mode pin held at 0 on one clock gate
  (scan only), a handshake flag without reset (equivalent in effect) and a
  valid bit held at 1 (needs a replay gap that the specification
  excludes);
- the engines and the loop unit are not held to the plan's bands
  (specification, section 9.2; `runs/p02-place.rst`), and each band's
  write-data register set drives four SRAMs up to 1 mm apart (review row
  20, setup +3.58 ns and hold +0.38 ns at worst on r14);
- the equivalence checks compare the functional mode only (`scan_en` and
  `test_mode` at 0, scan outputs not compared); scan is covered by the scan
  shift simulation, and capture in test mode is neither timed nor
  simulated;
- the whole runs of release 1.0 used the bench before f04-function's new
  case; the bench, coverage, mutants and gate-level checks were run again
  with it (f04-function), but not a whole run;
- the cell count is 47,529 at `LAGS` = 2, the nearest of 2, 3 and 4 to the
  specification's estimate of about 31,000 (s01-synth); the locked limit
  `cells` = 62,000 is twice that estimate.

RTL freeze is declared at commit e1c528e; later RTL changes need a reason
from a report, a review or a failing test. The changes of 9fdbf68 and
7ad5ed3 each answer a failing test (f05-function). The outline is fixed at commit
87a0d87: die 2,520 x 2,794 um (7,040,880 um2), core 1,780.32 x 2,052.54 um
at (370.08, 370.44).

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
clears asynchronously, other than through the run flag. `make ci` took
20 minutes from a clean clone of 115744b with an empty home folder, beside
the layout runs of r19-relayout (16.5 minutes at 9c01a13 on an idle
machine).

## Building and signing off

`make signoff` builds and signs off both revisions from a clean checkout.
For revision A it runs the flow to GDS (10 threads), then the repair stage
on the routed database (`flow/eco.mk`, 12 threads): rounds of
`flow/eco.tcl` on sign-off's extraction of the round before, until a
round finds its source meeting setup, hold and every core pin's slew and
load, at most four, the last linked as variant `eco`. For revision B it
runs `flow/revb.tcl` on revision A's final database in the same kind of
rounds (`make revb`, 6 threads, variant `revb`). It then runs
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
6 h 35 min. A stage is redone only when the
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
