#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_x.py  Four-state reset simulation of RTL and netlist
# ----------------------------------------------------------------------------

import argparse
import gzip
import itertools
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TESTBENCH = ROOT / "tests/reset_x/reset_x_tb.sv"
OWN_MODELS = ROOT / "tests/reset_x/models"
MEMORY_MODELS = sorted((ROOT / "tb/models").glob("*.sv"))

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT = FLOW_HOME / "platforms/asap7"
KIT_CELLS = KIT / "verilog/stdcell"
KIT_LIBERTY = KIT / "lib/NLDM"

# dff.v redefines the SEQ file's flops for Verilator, so Icarus takes the SEQ file instead
KIT_CELL_FILES = sorted(path for path in KIT_CELLS.glob("*.v") if path.name != "dff.v")

VT_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
LIBERTY_GROUPS = ("AO", "OA", "INVBUF", "SIMPLE", "SEQ")

# Icarus warns about these constructs but simulates them correctly
ACCEPTED_WARNINGS = (
    "sorry: constant selects in always_* processes are not fully supported",
    "sorry: ifnone with an edge-sensitive path is not supported",
    "cannot be synthesized in an always_ff process",
)


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def run(command, log, cwd=ROOT, timeout=3600):
    with open(log, "w") as handle:
        result = subprocess.run([str(part) for part in command], cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=timeout)
    return result.returncode, Path(log).read_text(errors="replace")


def compile_simulation(name, sources, top, work):
    binary = work / f"{name}.vvp"
    status, text = run(["iverilog", "-g2012", "-s", top, "-o", binary, *sources], work / f"{name}.compile.log")
    shown = [line for line in text.splitlines() if line.strip() and not any(w in line for w in ACCEPTED_WARNINGS)]
    accepted = sorted({line for line in text.splitlines() if any(w in line for w in ACCEPTED_WARNINGS)})
    for line in accepted:
        print(f"{name}: icarus: {line}")
    for line in shown:
        print(f"{name}: icarus: {line}")
    if status != 0 or not binary.exists():
        print(f"{name}: FAIL  Icarus could not compile the sources (exit {status})")
        return None
    return binary


# ----------------------------------------------------------------------------
# Simulation and its verdict
# ----------------------------------------------------------------------------

def simulate(name, binary, work):
    status, text = run(["vvp", "-n", binary], work / f"{name}.sim.log")

    # Assertions in the RTL count once the clk domain's reset has acted; before that the logic runs on unknowns
    checked_from = None
    match = re.search(r"^clk domain checked from (\d+)", text, re.M)
    if match:
        checked_from = int(match.group(1))
    early_assertions = 0
    late_assertions = 0
    for error in re.finditer(r"^ERROR: (.*)\n\s+Time: (\d+)", text, re.M):
        if checked_from is not None and int(error.group(2)) < checked_from:
            early_assertions += 1
        else:
            late_assertions += 1
            print(f"{name}: assertion at {int(error.group(2)) / 1e4:.3f} ns: {error.group(1)}")

    for line in text.splitlines():
        if not line.startswith("ERROR: /") and not line.startswith("       Time:"):
            print(f"{name}: {line}")
    print(f"{name}: {early_assertions} RTL assertion messages before the clk reset acted (unknown state, ignored)")

    passed = (status == 0 and checked_from is not None and late_assertions == 0
              and re.search(r"^RESET_X PASS$", text, re.M) is not None
              and re.search(r"^RESET_X FAIL", text, re.M) is None)
    detail = f"exit {status}, {late_assertions} RTL assertion failures after reset"
    print(f"{name}: {'PASS' if passed else 'FAIL'}  {detail}")
    return passed


def rtl_sources(rtl_root):
    design = json.loads((ROOT / "design.json").read_text())
    return [rtl_root / path for path in design["files"]]


# ----------------------------------------------------------------------------
# Netlist and cell models
# ----------------------------------------------------------------------------

def write_netlist(odb, work):
    netlist = work / "netlist.v"
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
    status, text = run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", script], work / "netlist.log")
    if status != 0 or not netlist.exists():
        print(text)
        print(f"netlist: FAIL  OpenROAD could not write the netlist from {odb}")
        return None
    return netlist


def netlist_masters(netlist):
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}
    masters = set()
    for match in re.finditer(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+\\?\S+\s*\(", netlist.read_text(), re.M):
        if match.group(1) not in keywords:
            masters.add(match.group(1))
    return masters


def kit_modules():
    modules = {}
    for path in KIT_CELL_FILES:
        text = path.read_text(errors="replace")
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.M | re.S):
            ports = [port.strip() for port in (match.group(2) or "").split(",") if port.strip()]
            outputs = set()
            for declaration in re.finditer(r"^\s*output\s+([^;]+);", match.group(3), re.M):
                outputs.update(name.strip() for name in declaration.group(1).split(","))
            modules[match.group(1)] = (ports, outputs)
    return modules


def own_modules():
    modules = set()
    for path in sorted(OWN_MODELS.glob("*.v")):
        modules.update(re.findall(r"^module\s+(\w+)", path.read_text(), re.M))
    return modules


def split_vt(master):
    match = re.match(r"^(\w+)_ASAP7_75t_(R|L|SL)$", master)
    return (match.group(1), match.group(2)) if match else (None, None)


def vt_variant_models(masters, modules, work):
    """LVT and SLVT cells have no kit model; each becomes a wrapper of the kit's RVT model of the same function."""
    text = ["// LVT and SLVT cells as wrappers of the kit's RVT models", ""]
    missing = []
    for master in sorted(masters):
        base, vt = split_vt(master)
        if vt in ("L", "SL"):
            regular = f"{base}_ASAP7_75t_R"
            if regular not in modules:
                missing.append(master)
                continue
            ports, outputs = modules[regular]
            text.append(f"module {master} ({', '.join(ports)});")
            for port in ports:
                text.append(f"  {'output' if port in outputs else 'input'} {port};")
            connections = ", ".join(f".{port}({port})" for port in ports)
            text.append(f"  {regular} model ({connections});")
            text.append("endmodule")
            text.append("")
    path = work / "vt_variants.v"
    path.write_text("\n".join(text))
    return path, missing


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------

def liberty_cells(wanted, work):
    """Pin directions and output functions of the wanted cells, from the SS Liberty of each threshold voltage."""
    cells = {}
    unpacked = work.parent / "lib"
    unpacked.mkdir(parents=True, exist_ok=True)
    for vt in sorted({split_vt(master)[1] for master in wanted}):
        for group in LIBERTY_GROUPS:
            for packed in sorted(KIT_LIBERTY.glob(f"asap7sc7p5t_{group}_{VT_SUFFIX[vt]}_SS_nldm_*.lib*")):
                target = unpacked / packed.name.removesuffix(".gz")
                if not target.exists():
                    opener = gzip.open if packed.suffix == ".gz" else open
                    with opener(packed, "rt") as source:
                        target.write_text(source.read())
                text = target.read_text()
                for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
                    if match.group(1) in wanted:
                        cells[match.group(1)] = parse_cell(text, match.end())
    return cells


def parse_cell(text, start):
    depth = 1
    position = start
    while depth and position < len(text):
        character = text[position]
        depth += character == "{"
        depth -= character == "}"
        position += 1
    body = text[start:position]
    pins = {}
    for match in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body, re.M):
        chunk = body[match.end():match.end() + 4000]
        direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", chunk)
        function = re.search(r"^\s*function\s*:\s*\"([^\"]*)\"", chunk.split("timing", 1)[0], re.M)
        pins[match.group(1)] = (direction.group(1) if direction else None, function.group(1) if function else None)
    return pins


class Expression:
    """Liberty Boolean functions: ! and ' invert, then ^, then * & or adjacency, then + |."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'^*&+|()]", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot parse function {text!r}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_and()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_xor()
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            node = ("and", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_unary()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_unary())
        return node

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            node = ("not", self.parse_unary())
        elif self.peek() == "(":
            self.take()
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
        else:
            node = ("leaf", self.take())
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "leaf":
            return int(node[1]) if node[1] in ("0", "1") else values[node[1]]
        if kind == "not":
            return 1 - self.evaluate(values, node[1])
        left = self.evaluate(values, node[1])
        right = self.evaluate(values, node[2])
        return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def check_models(masters, liberty, sources, work):
    """Drives every input combination into each combinational cell model and compares it with Liberty."""
    cases = []
    lines = ["`timescale 1ns / 1ps", "module cell_check;"]
    for index, master in enumerate(sorted(masters)):
        pins = liberty[master]
        inputs = sorted(pin for pin, (direction, _) in pins.items() if direction == "input")
        outputs = sorted(pin for pin, (direction, function) in pins.items() if direction == "output" and function)
        lines.append(f"  reg [{max(len(inputs), 1) - 1}:0] in{index};")
        for pin in outputs:
            lines.append(f"  wire out{index}_{pin};")
        connections = [f".{pin}(in{index}[{bit}])" for bit, pin in enumerate(inputs)]
        connections += [f".{pin}(out{index}_{pin})" for pin in outputs]
        lines.append(f"  {master} cell{index} ({', '.join(connections)});")
        cases.append((index, master, inputs, outputs))
    lines.append("  integer value;")
    lines.append("  initial begin")
    for index, master, inputs, outputs in cases:
        lines.append(f"    for (value = 0; value < {2 ** len(inputs)}; value = value + 1) begin")
        lines.append(f"      in{index} = value;")
        lines.append("      #1;")
        for pin in outputs:
            lines.append(f"      $display(\"{master} {pin} %0d %b\", value, out{index}_{pin});")
        lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    bench = work / "cell_check.v"
    bench.write_text("\n".join(lines) + "\n")

    binary = compile_simulation("cells", [bench, *sources], "cell_check", work)
    if binary is None:
        return False
    status, text = run(["vvp", "-n", binary], work / "cells.sim.log")
    seen = {}
    for match in re.finditer(r"^(\S+) (\S+) (\d+) (\S+)$", text, re.M):
        seen[(match.group(1), match.group(2), int(match.group(3)))] = match.group(4)

    mismatches = 0
    compared = 0
    for index, master, inputs, outputs in cases:
        for pin in outputs:
            expression = Expression(liberty[master][pin][1])
            for value in range(2 ** len(inputs)):
                values = {name: (value >> bit) & 1 for bit, name in enumerate(inputs)}
                expected = str(expression.evaluate(values))
                compared += 1
                if seen.get((master, pin, value)) != expected:
                    mismatches += 1
                    if mismatches <= 10:
                        print(f"cells: {master} {pin} inputs {values}: model {seen.get((master, pin, value))},"
                              f" Liberty {expected}")
    passed = status == 0 and compared > 0 and mismatches == 0
    print(f"cells: {'PASS' if passed else 'FAIL'}  {len(cases)} combinational cell models, {compared} input"
          f" combinations against Liberty, {mismatches} mismatches")
    return passed


def netlist_run(odb, work):
    netlist = write_netlist(odb, work)
    if netlist is None:
        return False
    masters = netlist_masters(netlist)
    modules = kit_modules()
    ours = own_modules()
    macros = {path.stem for path in MEMORY_MODELS}
    variants, missing = vt_variant_models(masters, modules, work)
    generated = {master for master in masters if split_vt(master)[1] in ("L", "SL")} - set(missing)
    missing += sorted(master for master in masters
                      if master not in modules and master not in ours and master not in macros
                      and master not in generated and master not in missing)
    if missing:
        print(f"netlist: FAIL  no simulation model for {', '.join(sorted(missing))}")
        return False

    # Every combinational cell that the netlist uses is held to its Liberty function
    cell_models = [*KIT_CELL_FILES, variants, *sorted(OWN_MODELS.glob("*.v"))]
    liberty = liberty_cells({master for master in masters if split_vt(master)[0]}, work)
    combinational = {master for master, pins in liberty.items()
                     if any(direction == "output" and function for direction, function in pins.values())
                     and not re.match(r"^(DFF|SDF|ICG|DLL|DHL|DFFASR)", master)}
    no_liberty = sorted(master for master in masters if split_vt(master)[0] and master not in liberty
                        and not master.startswith(("TAPCELL", "FILLER", "DECAP")))
    if no_liberty:
        print(f"netlist: FAIL  no Liberty cell for {', '.join(no_liberty)}")
        return False
    models_good = check_models(combinational, liberty, cell_models, work)

    print(f"netlist: {len(masters)} masters, {len(generated)} LVT or SLVT wrappers, {len(combinational)} checked")
    binary = compile_simulation("netlist", [TESTBENCH, netlist, *MEMORY_MODELS, *cell_models], "reset_x_tb", work)
    if binary is None:
        return False
    return simulate("netlist", binary, work) and models_good


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation")
    parser.add_argument("--odb", type=Path, help="also simulate the netlist of this database")
    parser.add_argument("--rtl-root", type=Path, default=ROOT, help="root that design.json's RTL paths start from")
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/reset_x")
    arguments = parser.parse_args()

    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    results = {}

    sources = [TESTBENCH, *rtl_sources(arguments.rtl_root.resolve()), *MEMORY_MODELS, *KIT_CELL_FILES]
    binary = compile_simulation("rtl", sources, "reset_x_tb", work)
    results["rtl"] = binary is not None and simulate("rtl", binary, work)

    if arguments.odb:
        odb = arguments.odb.resolve()
        results["netlist"] = odb.exists() and netlist_run(odb, work)
        if not odb.exists():
            print(f"netlist: FAIL  {odb} does not exist")

    for name, passed in results.items():
        print(f"RESET_X {name} {'PASS' if passed else 'FAIL'}")
    return 0 if all(results.values()) else 1


if __name__ == "__main__":
    sys.exit(main())
