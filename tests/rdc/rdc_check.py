#!/usr/bin/env python3
# ===========================================================================
# rdc_check.py : sample-domain restart crossing check
# ===========================================================================

import argparse
import json
import shutil
import subprocess
import sys
from collections import deque
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TOP = "trk_core"
SAMPLE_CLOCK = "clk_samp"

# Restart request sources (the specification, section 3.6)
RESTART_PORTS = ["rst_samp_n"]
RESTART_REGISTERS = ["core_hold"]

# samp_run_q is the sample side's run flag. It takes the run reset's second
# stage with no logic between and has a whole clk_samp period to settle, so
# the restart's asynchronous edge reaches the chip-reset logic only through
# this one flip-flop, as a clean synchronous stop.
SYNCHRONIZERS = {
    "u_clk_rst.samp_run_q": "run flag, takes the run reset's second stage directly",
}

# Kit cells, elaborated as black boxes
KIT_STUBS = """\
(* blackbox *) module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
endmodule
(* blackbox *) module sg13g2_IOPadIn (input pad, output p2c);
endmodule
(* blackbox *) module sg13g2_IOPadOut16mA (output pad, input c2p);
endmodule
(* blackbox *) module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [7:0] A_ADDR,
  input [63:0] A_DIN, input A_DLY, output [63:0] A_DOUT, input [63:0] A_BM,
  input A_BIST_CLK, input A_BIST_EN, input A_BIST_MEN, input A_BIST_WEN,
  input A_BIST_REN, input [7:0] A_BIST_ADDR, input [63:0] A_BIST_DIN,
  input [63:0] A_BIST_BM);
endmodule
(* blackbox *) module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [5:0] A_ADDR,
  input [63:0] A_DIN, input A_DLY, output [63:0] A_DOUT, input [63:0] A_BM,
  input A_BIST_CLK, input A_BIST_EN, input A_BIST_MEN, input A_BIST_WEN,
  input A_BIST_REN, input [5:0] A_BIST_ADDR, input [63:0] A_BIST_DIN,
  input [63:0] A_BIST_BM);
endmodule
"""
CLOCK_GATES = {"sg13g2_slgcp_1": "CLK"}

# ---------------------------------------------------------------------------
# Cell library
# ---------------------------------------------------------------------------

# flip-flop type: (asynchronous inputs, synchronous control inputs)
FLIP_FLOPS = {
    "$dff":     ([], []),
    "$dffe":    ([], ["EN"]),
    "$adff":    (["ARST"], []),
    "$adffe":   (["ARST"], ["EN"]),
    "$aldff":   (["ALOAD", "AD"], []),
    "$aldffe":  (["ALOAD", "AD"], ["EN"]),
    "$dffsr":   (["SET", "CLR"], []),
    "$dffsre":  (["SET", "CLR"], ["EN"]),
    "$sdff":    ([], ["SRST"]),
    "$sdffe":   ([], ["SRST", "EN"]),
    "$sdffce":  ([], ["SRST", "EN"]),
}
PIN_ROLES = {"D": "data", "EN": "enable", "SRST": "synchronous reset"}

BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor", "$bwmux"}
LOGIC = BITWISE | {
    "$neg", "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor",
    "$reduce_bool", "$logic_not", "$logic_and", "$logic_or", "$shl", "$shr",
    "$sshl", "$sshr", "$shift", "$shiftx", "$lt", "$le", "$eq", "$ne",
    "$eqx", "$nex", "$ge", "$gt", "$add", "$sub", "$mul", "$div", "$mod",
    "$divfloor", "$modfloor", "$pow", "$mux", "$pmux", "$bmux", "$demux",
}


def fail(message):
    print(f"RDC FAIL {message}", file=sys.stderr)
    sys.exit(1)


# ---------------------------------------------------------------------------
# Elaboration
# ---------------------------------------------------------------------------

def elaborate(rtl, design, work):
    if shutil.which("yosys") is None:
        fail("yosys is not installed")
    try:
        files = json.loads(design.read_text())["files"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{design} gives no file list ({error})")
    sources = []
    for name in files:
        path = rtl / Path(name).name
        if not path.is_file():
            fail(f"{path} is missing")
        sources.append(str(path))
    if not sources:
        fail(f"{design} gives no file list")

    work.mkdir(parents=True, exist_ok=True)
    stubs = work / "kit_cells.v"
    stubs.write_text(KIT_STUBS)
    netlist = work / f"{TOP}.json"
    netlist.unlink(missing_ok=True)
    script = work / "elaborate.ys"
    script.write_text("\n".join([
        f"read_verilog -lib {stubs}",
        f"read_slang --top {TOP} {' '.join(sources)}",
        f"hierarchy -top {TOP}",
        "proc",
        "flatten",
        "opt_clean",
        f"write_json {netlist}",
        "",
    ]))
    log = work / "yosys.log"
    try:
        run = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)],
                             stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL,
                             timeout=300)
    except subprocess.TimeoutExpired:
        fail(f"Yosys timed out, see {log}")
    if run.returncode != 0 or not netlist.is_file():
        errors = [line.strip() for line in log.read_text(errors="replace").splitlines()
                  if "error" in line.lower()] if log.is_file() else []
        fail(f"Yosys could not elaborate {TOP}, see {log}"
             + (f" ({errors[0]})" if errors else ""))
    try:
        return json.loads(netlist.read_text())["modules"][TOP], len(sources)
    except (ValueError, KeyError) as error:
        fail(f"cannot read {netlist} ({error})")


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.driver = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                fail(f"cell {name} ({cell['type']}) has no port directions")
            for pin, direction in directions.items():
                if direction == "output":
                    for index, bit in enumerate(cell["connections"][pin]):
                        if isinstance(bit, int):
                            self.driver[bit] = (name, pin, index)

        self.port_bits = {}
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.port_bits[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"
        self.ports = module["ports"]
        self.nets = {name: net["bits"] for name, net in module["netnames"].items()
                     if not net["hide_name"]}

    def inputs_of(self, name, pin, index):
        """Input bits of a logic cell on which output bit (pin, index) depends."""
        cell = self.cells[name]
        kind = cell["type"]
        connections = cell["connections"]
        parameters = cell["parameters"]

        def bit_of(port, signed_parameter):
            bits = connections[port]
            if index < len(bits):
                return [bits[index]]
            if bits and int(parameters.get(signed_parameter, "0"), 2):
                return [bits[-1]]
            return []

        if kind in BITWISE:
            result = bit_of("A", "A_SIGNED")
            if "B" in connections:
                result += bit_of("B", "B_SIGNED")
            if kind == "$bwmux":
                result += [connections["S"][index]]
            return result
        if kind == "$mux":
            return [connections["A"][index], connections["B"][index]] + connections["S"]
        if kind == "$pmux":
            width = len(connections["A"])
            legs = connections["B"][index::width]
            return [connections["A"][index]] + legs + connections["S"]
        return [bit for port, direction in cell["port_directions"].items()
                if direction == "input" for bit in connections[port]]

    def source(self, bit):
        """('const'|'port'|'ff'|'logic'|'other'|'undriven', detail) for a bit."""
        if isinstance(bit, str):
            return "const", bit
        if bit in self.port_bits:
            return "port", self.port_bits[bit]
        if bit not in self.driver:
            return "undriven", bit
        name, pin, index = self.driver[bit]
        kind = self.cells[name]["type"]
        if kind in FLIP_FLOPS:
            return "ff", name
        if kind in LOGIC:
            return "logic", (name, pin, index)
        return "other", (name, kind)


def register_name(netlist, cell_name):
    if cell_name.startswith("$driver$"):
        return cell_name[len("$driver$"):]
    bits = set(netlist.cells[cell_name]["connections"]["Q"])
    named = [(len(bits & set(net)), -len(name), name) for name, net in netlist.nets.items()]
    best = max(named)
    return best[2] if best[0] else cell_name


# ---------------------------------------------------------------------------
# Cone walks
# ---------------------------------------------------------------------------

def walk_roots(netlist, bits, through_clock_gates=False):
    """Sources of a set of bits through logic: ports, flip-flops, others."""
    roots = set()
    seen = set()
    queue = deque(bits)
    while queue:
        bit = queue.popleft()
        if bit in seen:
            continue
        seen.add(bit)
        kind, detail = netlist.source(bit)
        if kind == "logic":
            queue.extend(netlist.inputs_of(*detail))
        elif kind == "other" and through_clock_gates and detail[1] in CLOCK_GATES:
            queue.extend(netlist.cells[detail[0]]["connections"][CLOCK_GATES[detail[1]]])
        elif kind != "const":
            roots.add((kind, detail))
    return roots


def walk_roles(netlist, cell_name):
    """Sources of a flip-flop's D and synchronous controls, by role.

    A multiplexer on the D path with the flip-flop's own output on one leg
    is its hold path, so its select counts as an enable.
    """
    cell = netlist.cells[cell_name]
    connections = cell["connections"]
    queue = deque()
    for bit, own in zip(connections["D"], connections["Q"]):
        queue.append((bit, "data", own))
    for pin in FLIP_FLOPS[cell["type"]][1]:
        for bit in connections[pin]:
            queue.append((bit, PIN_ROLES[pin], None))

    roots = set()
    seen = set()
    cells = set()
    while queue:
        item = queue.popleft()
        if item in seen:
            continue
        seen.add(item)
        bit, role, own = item
        kind, detail = netlist.source(bit)
        if kind == "const":
            continue
        if kind != "logic":
            roots.add((role, kind, detail))
            continue

        name, pin, index = detail
        cells.add(name)
        logic = netlist.cells[name]
        if logic["type"] != "$mux":
            for source in netlist.inputs_of(name, pin, index):
                queue.append((source, role, None))
            continue
        legs = [logic["connections"]["A"][index], logic["connections"]["B"][index]]
        select_role = role
        if own is not None and own in legs:
            legs.remove(own)
            select_role = "enable"
        for leg in legs:
            queue.append((leg, role, own))
        for select in logic["connections"]["S"]:
            queue.append((select, select_role, None))
    return roots, cells


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Sample-domain restart crossing check of trk_core")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="RTL folder")
    parser.add_argument("--design", default=str(ROOT / "design.json"), help="source list")
    parser.add_argument("--work", default=str(ROOT / "build" / "rdc"), help="work folder")
    arguments = parser.parse_args()

    rtl = Path(arguments.rtl).resolve()
    if not rtl.is_dir():
        fail(f"RTL folder {rtl} does not exist")
    module, file_count = elaborate(rtl, Path(arguments.design), Path(arguments.work))
    netlist = Netlist(module)
    failures = []

    # unsupported state
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        if kind.startswith("$") and kind not in FLIP_FLOPS and kind not in LOGIC:
            fail(f"unsupported cell type {kind} ({name})")

    flip_flops = sorted(name for name, cell in netlist.cells.items() if cell["type"] in FLIP_FLOPS)
    if not flip_flops:
        fail(f"no flip-flops found in {TOP}")
    names = {name: register_name(netlist, name) for name in flip_flops}
    width = {name: len(netlist.cells[name]["connections"]["Q"]) for name in flip_flops}

    def source_name(kind, detail):
        if kind == "port":
            return f"port {detail}"
        if kind == "ff":
            return names[detail]
        if kind == "other":
            return f"cell {detail[0]} of unknown type {detail[1]}"
        return f"undriven net bit {detail}"

    # clock of each flip-flop
    clock_of = {}
    for name in flip_flops:
        roots = walk_roots(netlist, netlist.cells[name]["connections"]["CLK"], True)
        clock_of[name] = {detail for kind, detail in roots if kind == "port"}
    sample_side = [name for name in flip_flops if SAMPLE_CLOCK in clock_of[name]]
    if not sample_side:
        fail(f"no flip-flop is clocked by {SAMPLE_CLOCK}")

    # restart request sources
    for port in RESTART_PORTS:
        if port not in netlist.ports:
            fail(f"{TOP} has no port {port}")
    hold_registers = set()
    for register in RESTART_REGISTERS:
        if register not in netlist.nets:
            fail(f"no net {register} in {TOP}")
        roots = walk_roots(netlist, netlist.nets[register])
        found = {detail for kind, detail in roots if kind == "ff"}
        if not found:
            fail(f"{register} is not driven by a register")
        hold_registers |= found

    # reset domain of each flip-flop
    asynchronous = {}
    for name in flip_flops:
        cell = netlist.cells[name]
        bits = [bit for pin in FLIP_FLOPS[cell["type"]][0] for bit in cell["connections"][pin]]
        roots = walk_roots(netlist, bits)
        for kind, detail in roots:
            if kind in ("other", "undriven"):
                fail(f"reset of {names[name]} comes from {source_name(kind, detail)}")
        asynchronous[name] = roots

    restart = set()
    changed = True
    while changed:
        changed = False
        for name in flip_flops:
            if name in restart:
                continue
            for kind, detail in asynchronous[name]:
                if ((kind == "port" and detail in RESTART_PORTS)
                        or (kind == "ff" and (detail in restart or detail in hold_registers))):
                    restart.add(name)
                    changed = True
                    break

    def domain(name):
        if name in restart:
            return "restart"
        return "chip reset" if asynchronous[name] else "no reset"

    def restart_source(kind, detail):
        if kind == "port":
            return detail in RESTART_PORTS
        return kind == "ff" and (detail in restart or detail in hold_registers)

    # designated synchronizers
    synchronizers = {}
    for net, reason in SYNCHRONIZERS.items():
        bits = set(netlist.nets.get(net, []))
        found = [name for name in flip_flops
                 if bits and bits <= set(netlist.cells[name]["connections"]["Q"])]
        if len(found) != 1:
            failures.append(f"designated synchronizer {net} not found")
            continue
        name = found[0]
        if name not in sample_side or name in restart:
            failures.append(f"designated synchronizer {net} is not a {SAMPLE_CLOCK} "
                            f"flip-flop outside the restart domain")
            continue
        origins = [netlist.source(bit) for bit in netlist.cells[name]["connections"]["D"]]
        indirect = sorted({netlist.cells[detail[0]]["type"] if kind == "logic"
                           else source_name(kind, detail)
                           for kind, detail in origins if kind != "ff" or detail not in restart})
        if indirect:
            failures.append(f"designated synchronizer {net} does not take a restart-domain "
                            f"flip-flop directly (D from {', '.join(indirect)})")
            continue
        synchronizers[name] = reason

    # crossings into clk_samp logic outside the restart domain
    crossings = {}
    cones = 0
    visited = set()
    for name in sample_side:
        if name in restart:
            continue
        roots, cells = walk_roles(netlist, name)
        cell = netlist.cells[name]
        cones += width[name] * (1 + len(FLIP_FLOPS[cell["type"]][1]))
        visited |= cells
        for role, kind, detail in roots:
            if kind in ("other", "undriven"):
                fail(f"cone of {names[name]} reaches {source_name(kind, detail)}")
            if not restart_source(kind, detail):
                continue
            if name in synchronizers and role == "data":
                continue
            key = (names[name], domain(name), role)
            crossings.setdefault(key, set()).add(source_name(kind, detail))

    # restart-domain signals taken on other clocks
    notes = {}
    for name in flip_flops:
        if name in restart or name in sample_side:
            continue
        cell = netlist.cells[name]
        pins = ["D"] + FLIP_FLOPS[cell["type"]][1]
        roots = walk_roots(netlist, [bit for pin in pins for bit in cell["connections"][pin]])
        taken = {source_name(kind, detail) for kind, detail in roots
                 if (kind == "port" and detail in RESTART_PORTS) or (kind == "ff" and detail in restart)}
        if taken:
            notes[names[name]] = taken

    # ----------------------------------------------------------------------
    # Summary
    # ----------------------------------------------------------------------

    print(f"rdc: {TOP} from {file_count} files in {rtl}")
    print(f"{'flip-flops':<14}{'cells':>7}{'bits':>7}{SAMPLE_CLOCK + ' bits':>15}")
    for label in ("restart", "chip reset", "no reset"):
        group = [name for name in flip_flops if domain(name) == label]
        sample_bits = sum(width[name] for name in group if name in sample_side)
        print(f"{label:<14}{len(group):>7}{sum(width[name] for name in group):>7}{sample_bits:>15}")
    print("restart sources: " + ", ".join(
        [f"port {port}" for port in RESTART_PORTS] + sorted(names[name] for name in hold_registers)))
    print("restart domain: " + ", ".join(sorted(names[name] for name in restart)))
    for name, reason in synchronizers.items():
        print(f"designated synchronizer: {names[name]} ({reason})")
    print(f"cones walked: {cones} D and control inputs of {SAMPLE_CLOCK} flip-flops, "
          f"{len(visited)} logic cells visited")
    for destination, taken in sorted(notes.items()):
        print(f"note: {destination} on another clock takes {', '.join(sorted(taken))} "
              f"(clock-domain crossing, outside this check)")

    for (destination, label, role), taken in sorted(crossings.items()):
        failures.append(f"{destination} ({SAMPLE_CLOCK}, {label}) takes {role} "
                        f"from restart-domain {', '.join(sorted(taken))}")
    if failures:
        for failure in failures:
            print(f"RDC FAIL {failure}")
        print(f"RDC FAIL {len(failures)} findings, {len(crossings)} of them crossings")
        return 1
    print("RDC PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
