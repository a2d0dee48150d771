#!/usr/bin/env python3
# ===========================================================================
# scan_sim.py : scan shift simulation of a stitched netlist
# ===========================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

BENCH = Path(__file__).resolve().parent
CHAINS = 6
SIM_TIMEOUT = 3600


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def need(path):
    if not Path(path).is_file():
        fail(f"missing file {path}")
    return Path(path)


# ---------------------------------------------------------------------------
# Chain report
# ---------------------------------------------------------------------------

def read_lengths(report):
    lengths = {}
    row = re.compile(r"^(\d+)\s+(clk_\w+)\s+(\d+)\s+(\S+)\s+(\S+)$")
    lines = need(report).read_text().splitlines()
    if not lines or lines[0].split()[:3] != ["chain", "clock", "length"]:
        fail(f"{report} does not start with the chain table header")
    for line in lines[1:]:
        if not line.strip():
            continue
        match = row.match(line.strip())
        if not match:
            fail(f"unparsed line in {report}: {line}")
        chain, length = int(match.group(1)), int(match.group(3))
        if chain in lengths:
            fail(f"chain {chain} listed twice in {report}")
        lengths[chain] = length
    missing = [chain for chain in range(CHAINS) if chain not in lengths]
    if missing or len(lengths) != CHAINS:
        fail(f"{report} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return lengths


# ---------------------------------------------------------------------------
# Netlist and models
# ---------------------------------------------------------------------------

def write_netlist(odb, work):
    netlist = work / "scan_netlist.v"
    script = work / "write_netlist.tcl"
    # Bond pads have no Verilog model and carry no logic.
    script.write_text(
        f"read_db {{{need(odb)}}}\n"
        f"write_verilog -remove_cells {{bondpad_70x70}} {{{netlist}}}\n"
    )
    result = subprocess.run(["openroad", "-no_init", "-exit", str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not netlist.is_file():
        print(result.stdout[-3000:], result.stderr[-3000:])
        fail(f"openroad could not write the netlist of {odb}")
    return netlist


# Zero-delay flip-flops behind a buffered clock would take their
# neighbour's new value in the same time step, so the bench reads a copy of
# the cell models with 0.1 ns on every flip-flop output.
def delayed_cells(kit, work):
    text = need(kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v").read_text()
    modules = re.split(r"(?=^module )", text, flags=re.M)
    flops = 0
    for index, module in enumerate(modules):
        name = re.match(r"module (\w+)", module)
        if not name or not re.match(r"sg13g2_s?df", name.group(1)):
            continue
        module, count = re.subn(r"\bbuf \((Q|Q_N), ", r"buf #(0.1) (\1, ", module)
        if not count:
            fail(f"no output buffer to delay in {name.group(1)}")
        modules[index] = module
        flops += 1
    if not flops:
        fail("no flip-flop models found in the kit's cell models")
    cells = work / "sg13g2_stdcell_delayed.v"
    cells.write_text("".join(modules))
    return cells


def models(kit, work):
    sram = kit / "sg13g2_sram" / "verilog"
    return [
        delayed_cells(kit, work),
        need(kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"),
        need(kit / "sg13g2_io" / "verilog" / "sg13g2_io.v"),
        need(sram / "RM_IHPSG13_1P_256x64_c2_bm_bist.v"),
        need(sram / "RM_IHPSG13_1P_64x64_c2_bm_bist.v"),
        need(sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    ]


# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of trk_chip")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="stitched database, written out as Verilog")
    source.add_argument("--netlist", help="Verilog netlist written from a stitched database")
    parser.add_argument("--report", required=True, help="chain report of the stitch")
    parser.add_argument("--work", required=True, help="folder for the build and log")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"

    tools = ["iverilog", "vvp"] + (["openroad"] if args.odb else [])
    for tool in tools:
        if not shutil.which(tool):
            fail(f"{tool} is not installed")

    lengths = read_lengths(args.report)
    netlist = write_netlist(args.odb, work) if args.odb else need(args.netlist)
    sources = [need(BENCH / "scan_tb.sv"), netlist] + models(kit, work)

    image = work / "scan_tb.vvp"
    compile_log = work / "compile.log"
    result = subprocess.run(
        ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_tb", "-o", str(image)] + [str(path) for path in sources],
        capture_output=True, text=True)
    compile_log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in result.stderr.splitlines() if "error" in line.lower()]
        print("\n".join(errors[:20] or result.stderr.splitlines()[-20:]))
        fail(f"iverilog failed, see {compile_log}")

    plusargs = [f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)]
    print("chain lengths: " + " ".join(str(lengths[chain]) for chain in range(CHAINS)))
    sim_log = work / "sim.log"
    try:
        result = subprocess.run(["vvp", "-n", str(image)] + plusargs,
                                capture_output=True, text=True, timeout=SIM_TIMEOUT)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past its {SIM_TIMEOUT} s limit")
    sim_log.write_text(result.stdout + result.stderr)

    print("\n".join(result.stdout.splitlines()[-20:]))
    passed = (result.returncode == 0
              and f"SCAN PASS: {CHAINS} chains" in result.stdout
              and "SCAN FAIL" not in result.stdout)
    if not passed:
        fail(f"simulation did not pass (exit {result.returncode}), see {sim_log}")
    print(f"scan shift passed on {netlist}")


if __name__ == "__main__":
    main()
