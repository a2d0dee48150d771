# Reedbuck-TRK

Reedbuck-TRK is a codeless GPS L2 carrier and chip-rate tracking chip in IHP
SG13G2 at 133 MHz. Two-bit I and Q samples at 40.92 Msps are kept for 1.2 ms
in a delay line of twelve 256x64 SRAMs and replayed four times per
half-millisecond segment through four correlator engines, so that 16 channels
are served. A loop unit with a 64x64 state SRAM closes 32 second-order loops
with Doppler aiding from an L1 baseband, and a byte-wide host link carries
configuration and aiding in and per-segment reports out. The design is one
flat level, `trk` (top `trk_chip` with the pad ring, core `trk_core`).

No layout picture exists yet: the design has been placed once, but its picture drew only the outline and the grid.

## Status

The design is **not signed off**. It is at the trial-netlist stage.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Replay of four passes | 40,920 cycles | 40,920 | f01-function, cec06bf |
| Core clock | 7.5 ns, slow corner | WNS -0.27 ns at placement, ideal clocks | p01-place |
| Starting utilization | 56% | 66% (missed) | p01-place |
| Max transition, core nets | 1.2 ns | not routed | - |
| Hold buffers | under 10% of cell area | not built | - |
| Static IR drop | under 3% per rail | not analysed | - |
| Cell count | about 31,000 | 64,117 at LAGS 3 | p01-place |

Closed: the specification (`doc/spec.rst`), the interface and access order
(`doc/interface.rst`), the review table (`doc/design_review.rst`), and the
packet-level reference model, whose self-test passes at `LAGS` 2, 3 and 5.

The full RTL elaborates, and all eight bench runs pass on it
(`runs/f01-function.rst`). Both Murphi models pass (`runs/m01-murphi.rst`).

Open:

- mutants and coverage have not been run, so the bench's strength is unknown;
- the deadlock check of the segment model has not been seen to fail;
- no synthesis count yet, so `LAGS` stays at the planned 3;
- the constraints and flow scripts are written but not yet run: no
  floorplan, placement, clock tree, routing or GDS exists, and
  `signoff run --early`, the floorplan check and the flow through global
  placement are not yet in CI;
- scan chains, the four-state simulation and the revision B candidate
  script are not written.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it signs the design off. It also needs
OpenROAD-flow-scripts with the ihp-sg13g2 platform, Yosys with `read_slang`,
Verilator, Python 3 with NumPy, and `rumur` for the protocol models.

## Test command

```
make ci
```

This runs the model's self-test and
`signoff run signoff/trk.toml --only lock,design,bench`. `make model` runs
the Murphi models of the delay line outside CI.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking bench `trk_tb` |
| `model/` | Python reference model, case generator, Murphi models |
| `tests/cases/` | Bench vectors written by `model/gen_cases.py` |
| `constraints/` | SDC by mode |
| `flow/` | ORFS configuration and hooks |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `runs/` | Run table and run records |

`build/` is not part of the repository.
