#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py  Scan shift simulation through every chain
# ----------------------------------------------------------------------------

import argparse
import os
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

CHAINS         = 16
MARGIN         = 64
THREADS        = 4
SCAN_CELL      = re.compile(r"^SDFH")
LOCKUP_CELL    = re.compile(r"^DLL")
BUFFER_CELL    = re.compile(r"^(BUF|HB)")
INVERTER       = re.compile(r"^INV")
AND_CELL       = re.compile(r"^AND2")
CLOCK_GATE     = re.compile(r"^ICG")
SET_RESET_CELL = re.compile(r"^DFFASRHQN")
TIE_HIGH       = re.compile(r"^TIEHI")
OUTPUT_PINS    = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
CHAINED        = ("clk", "ring_clk")

KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"

# The kit's sequential file is left out: its cells are replaced by the models
# in tests/netlist/models
KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
MEMORY_MODELS = [ROOT / "tb/models/fakeram_256x128.sv", ROOT / "tb/models/fakeram7_256x34.sv"]


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def write_netlist(odb, target):
    """Writes the netlist of a database with OpenROAD."""
    target.parent.mkdir(parents=True, exist_ok=True)
    target.unlink(missing_ok=True)
    script = target.with_suffix(".tcl")
    script.write_text(f"read_db {odb}\nwrite_verilog {target}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit", str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not target.exists():
        sys.exit(f"write_verilog failed on {odb}:\n{result.stdout}{result.stderr}")
    print(f"netlist: {target} written from {odb}")


def simulation_netlist(netlist, target):
    """A copy of the netlist for simulation, with every cell on its RVT model."""
    # The kit ships Verilog models for RVT cells only. LVT and SLVT cells have
    # the same function, so their instances are renamed to the RVT cell.
    text = netlist.read_text()
    text, renamed = re.subn(r"^(\s*\w+)_ASAP7_75t_(?:L|SL)(\s)", r"\1_ASAP7_75t_R\2", text, flags=re.M)
    target.write_text(text)
    print(f"netlist: {renamed} LVT and SLVT instances mapped to their RVT models")
    return target


def model_files():
    models = sorted((HERE / "models").glob("*.v"))
    return [KIT_MODELS / name for name in KIT_FILES] + models + MEMORY_MODELS


def check_models(netlist):
    """Every cell of the netlist has a model."""
    defined = set()
    for path in model_files():
        defined |= set(re.findall(r"^\s*module\s+(\w+)", path.read_text(errors="replace"), flags=re.M))
    used = set(re.findall(r"^\s*([A-Za-z]\w*)\s+\\?\S+\s*\(", netlist.read_text(), flags=re.M))
    used -= {"module", "input", "output", "wire"}
    missing = sorted(used - defined)
    if missing:
        sys.exit(f"netlist: no model for {', '.join(missing)}")


def build(bench, top, netlist, work):
    """Verilator binary of a bench and the netlist."""
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--build-jobs", str(THREADS),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN",
               "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", top, "-Mdir", str(work / "obj"), "-CFLAGS", "-O1",
               str(bench), str(netlist)] + [str(path) for path in model_files()]
    log = work / "build.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"verilator failed, see {log}")
    return work / "obj" / f"V{top}"


def prepare(arguments, work):
    """The simulation netlist from --netlist or from the database."""
    work.mkdir(parents=True, exist_ok=True)
    if arguments.netlist:
        netlist = Path(arguments.netlist)
    else:
        odb = Path(arguments.odb)
        if not odb.exists():
            sys.exit(f"netlist: {odb} does not exist")
        netlist = work / f"{odb.stem}.v"
        write_netlist(odb, netlist)
    simulated = simulation_netlist(netlist, work / "simulated.v")
    check_models(simulated)
    structure = Netlist(netlist)
    check_set_reset_flops(structure)
    return netlist, simulated, structure


def check_set_reset_flops(netlist):
    """Every flop with asynchronous set and reset has one of them tied high."""
    for name in netlist.of_kind(SET_RESET_CELL):
        drivers = [netlist.driver.get(netlist.pins[name].get(pin)) for pin in ("SETN", "RESETN")]
        if not any(driver and TIE_HIGH.match(netlist.cells[driver[0]]) for driver in drivers):
            sys.exit(f"netlist: {name} uses both SETN and RESETN, which its model does not cover")


# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN      = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(){}\s]+)\s*\)")


def plain(name):
    return name.strip().lstrip("\\")


class Netlist:
    """Cells, pins and nets of a flat Verilog netlist."""

    def __init__(self, path):
        self.cells = {}
        self.pins = defaultdict(dict)
        self.driver = {}
        self.loads = defaultdict(list)
        body = path.read_text().split(");", 1)[1]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.split()[0] in ("input", "output", "wire", "endmodule"):
                continue
            match = INSTANCE.match(statement)
            if not match:
                continue
            cell, name = match.group(1), plain(match.group(2))
            self.cells[name] = cell
            for pin, net in PIN.findall(match.group(3)):
                net = plain(net)
                self.pins[name][pin] = net
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def of_kind(self, pattern):
        return sorted(name for name, cell in self.cells.items() if pattern.match(cell))

    def clock_root(self, net):
        """The port behind a clock net, through buffers, inverters and clock gates."""
        for _ in range(256):
            if net not in self.driver:
                return net
            name, _ = self.driver[net]
            cell = self.cells[name]
            if CLOCK_GATE.match(cell):
                net = self.pins[name]["CLK"]
            elif BUFFER_CELL.match(cell) or INVERTER.match(cell):
                net = self.pins[name]["A"]
            else:
                return None
        return None

    def test_mode_gate(self, name):
        """An AND whose other input is test_mode, which passes a chain in test."""
        return self.clock_root(self.pins[name].get("B", "")) == "test_mode"

    def chain_loads(self, net, inversions=0, depth=0):
        """Scan and lockup inputs reached from a net through buffers and inverters."""
        found = []
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append(("port", net, inversions))
        for name, pin in self.loads.get(net, []):
            cell = self.cells[name]
            if SCAN_CELL.match(cell) and pin == "SI" or LOCKUP_CELL.match(cell) and pin == "D":
                found.append(("element", name, inversions))
            elif pin == "A" and depth < 64 and (BUFFER_CELL.match(cell) or INVERTER.match(cell)):
                below = 1 if INVERTER.match(cell) else 0
                found += self.chain_loads(self.pins[name]["Y"], inversions + below, depth + 1)
            elif pin == "A" and depth < 64 and AND_CELL.match(cell) and self.test_mode_gate(name):
                found += self.chain_loads(self.pins[name]["Y"], inversions, depth + 1)
        return found

    def trace(self, index):
        """Elements of the chain from scan_in[index], its parity and the port it reaches."""
        net = f"scan_in[{index}]"
        elements = []
        inversions = 0
        seen = set()
        while True:
            found = self.chain_loads(net)

            # A flop kept off the chains takes its own data on SI, so that
            # net can reach its SI beside the next link of a chain
            if len(found) > 1:
                found = [item for item in found
                         if item[0] == "port" or self.pins[item[1]].get("SI") != self.pins[item[1]].get("D")]
            if len(found) != 1:
                reached = ", ".join(item[1] for item in found) or "nothing"
                return elements, inversions % 2, f"forks or ends after {len(elements)} elements (reaches {reached})"
            kind, name, extra = found[0]
            inversions += extra
            if kind == "port":
                return elements, inversions % 2, name
            if name in seen:
                return elements, inversions % 2, f"loops back to {name}"
            seen.add(name)
            scan = SCAN_CELL.match(self.cells[name])
            elements.append(("flop" if scan else "lockup", name))
            inversions += 1 if scan else 0
            net = self.pins[name].get("QN" if scan else "Q")
            if net is None:
                return elements, inversions % 2, f"{name} drives nothing"


# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------

def read_chain_list(path):
    """Per chain: its elements in order, flop count and parity at scan_out."""
    chains = {index: {"elements": [], "flops": None, "parity": None} for index in range(CHAINS)}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if line.startswith("# chain ") and len(fields) == 9 and fields[3] == "flops":
            chains[int(fields[2])]["flops"] = int(fields[4])
            chains[int(fields[2])]["parity"] = int(fields[8])
        elif fields and not line.startswith("#"):
            chains[int(fields[0])]["elements"].append((fields[2], fields[3]))
    for index, chain in chains.items():
        counted = sum(1 for kind, _ in chain["elements"] if kind == "flop")
        if chain["flops"] != counted:
            sys.exit(f"{path}: chain {index} lists {counted} flops against a header of {chain['flops']}")
    return chains


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_structure(netlist, chains):
    """Chains traced in the netlist against the chain list; off-chain scan flops."""
    problems = []
    traced = {}
    for index in range(CHAINS):
        elements, parity, end = netlist.trace(index)
        traced[index] = elements
        if end.startswith("scan_out") and end != f"scan_out[{index}]":
            problems.append(f"chain {index}: scan_in[{index}] reaches {end}")
        elif end != f"scan_out[{index}]":
            problems.append(f"chain {index}: from scan_in[{index}] the netlist {end}")
        listed = chains[index]["elements"]
        if elements != listed:
            differing = [position for position, (traced_element, listed_element) in enumerate(zip(elements, listed))
                         if traced_element != listed_element]
            position = differing[0] if differing else min(len(elements), len(listed))
            problems.append(f"chain {index}: netlist and chain list differ at position {position} "
                            f"({len(elements)} against {len(listed)} elements)")
        if parity != chains[index]["parity"]:
            problems.append(f"chain {index}: netlist parity {parity}, chain list {chains[index]['parity']}")

    lengths = [chains[index]["flops"] for index in range(CHAINS)]
    if max(lengths) - min(lengths) > 1:
        problems.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one flop")

    on_chain = {name for elements in traced.values() for kind, name in elements if kind == "flop"}
    listed = {name for chain in chains.values() for kind, name in chain["elements"] if kind == "flop"}
    scan_flops = netlist.of_kind(SCAN_CELL)
    off_chain = defaultdict(list)
    for name in scan_flops:
        if name not in on_chain:
            off_chain[netlist.clock_root(netlist.pins[name].get("CLK", ""))].append(name)
    for clock, names in sorted(off_chain.items(), key=lambda item: str(item[0])):
        if clock in CHAINED:
            problems.append(f"{len(names)} scan flops on {clock} are on no chain, first {names[0]}")
        else:
            print(f"scan_shift: {len(names)} scan cells on {clock} stay off the chains: {', '.join(names)}")
    missing = listed - set(scan_flops)
    if missing:
        problems.append(f"{len(missing)} flops of the chain list are not in the netlist, first {sorted(missing)[0]}")
    print(f"scan_shift: netlist has {len(scan_flops)} scan cells, {len(on_chain)} on chains, "
          f"chain list {len(listed)}; lengths {min(lengths)} to {max(lengths)}")
    return problems


def stimulus(chains, seed):
    """Random bits for every chain, long enough to pass the longest chain."""
    longest = max(chain["flops"] for chain in chains.values())
    pattern_bits = longest + MARGIN
    cycles = pattern_bits + longest + 1
    generator = random.Random(seed)
    words = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    return words, pattern_bits


def compare(chains, words, pattern_bits, observed):
    """Per chain: bits compared, mismatches and a description of what came out."""
    results = {}
    for index in range(CHAINS):
        length = chains[index]["flops"]
        parity = chains[index]["parity"]
        bit = lambda word: None if word is None else (word >> index) & 1
        mismatches = 0
        first = None
        for cycle in range(pattern_bits):
            expected = bit(words[cycle]) ^ parity
            got = bit(observed[cycle + length])
            if got != expected:
                mismatches += 1
                first = cycle if first is None else first
        note = ""
        if mismatches:
            note = describe(index, words, observed)
        results[index] = (pattern_bits, mismatches, first, note)
    return results


def describe(index, words, observed):
    """The delay and parity at which scan_out matches scan_in, if any."""
    cycles = len(words)
    for delay in range(1, cycles // 2):
        for parity in (0, 1):
            if all(observed[cycle + delay] is not None and
                   ((observed[cycle + delay] >> index) & 1) == ((words[cycle] >> index) & 1) ^ parity
                   for cycle in range(cycles - delay)):
                return f"scan_out follows scan_in after {delay} cycles with parity {parity}"
    return "scan_out follows scan_in at no delay"


def write_result(path, chains, results, problems, failed, cycles):
    """Per chain: flop count, first and last flop and verdict, as a text table."""
    rows = []
    for index in range(CHAINS):
        flops = [name for kind, name in chains[index]["elements"] if kind == "flop"]
        mismatches = results[index][1]
        broken = any(problem.startswith(f"chain {index}:") for problem in problems)
        verdict = "PASS" if mismatches == 0 and not broken else "FAIL"
        rows.append(f"{index:7d}  {len(flops):5d}  {mismatches:10d}  {verdict:6s}  "
                    f"{flops[0] if flops else '-'}  {flops[-1] if flops else '-'}")
    lines = [f"# Scan shift of the final netlist, {cycles} shift cycles at 10 ns; first_flop is next to scan_in",
             "# chain  flops  mismatches  result  first_flop  last_flop"] + rows
    lines += [f"# problem: {problem}" for problem in problems]
    lines.append(f"# result {'FAIL' if failed else 'PASS'}")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")
    print(f"scan_shift: wrote {path}")


def read_observed(path):
    words = []
    for line in Path(path).read_text().split():
        words.append(None if re.search(r"[xXzZ]", line) else int(line, 16))
    return words


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the netlist")
    parser.add_argument("--odb", default="build/flow/final.odb", help="database to write the netlist from")
    parser.add_argument("--netlist", help="netlist to simulate in place of the database's")
    parser.add_argument("--chains", default="build/flow/scan_chains.txt", help="chain list")
    parser.add_argument("--work", default="build/netlist/scan", help="scratch folder")
    parser.add_argument("--seed", type=int, default=1, help="seed of the pattern")
    parser.add_argument("--result", help="text result of every chain")
    arguments = parser.parse_args()

    os.chdir(ROOT)
    work = Path(arguments.work)

    # A result of an earlier run never outlives a failed one
    result = Path(arguments.result) if arguments.result else None
    if result:
        result.unlink(missing_ok=True)

    netlist_file, simulated, structure = prepare(arguments, work)
    chains = read_chain_list(arguments.chains)

    # Structure
    problems = check_structure(structure, chains)
    for problem in problems:
        print(f"scan_shift: FAIL {problem}")

    # Shift
    words, pattern_bits = stimulus(chains, arguments.seed)
    stimulus_file = work / "stimulus.hex"
    observed_file = work / "observed.hex"
    stimulus_file.write_text("".join(f"{word:04x}\n" for word in words))
    observed_file.unlink(missing_ok=True)
    binary = build(HERE / "scan_shift_tb.sv", "scan_shift_tb", simulated, work)
    run = subprocess.run([str(binary), f"+stimulus={stimulus_file}", f"+observed={observed_file}",
                          f"+cycles={len(words)}"], capture_output=True, text=True)
    (work / "simulation.log").write_text(run.stdout + run.stderr)
    observed = read_observed(observed_file) if observed_file.exists() else []
    if run.returncode != 0 or len(observed) != len(words):
        print(f"scan_shift: FAIL simulation ended with status {run.returncode}, {len(observed)} of {len(words)} "
              f"cycles observed (see {work / 'simulation.log'})")
        return 1

    results = compare(chains, words, pattern_bits, observed)
    failed = bool(problems)
    for index in range(CHAINS):
        chain = chains[index]
        lockups = sum(1 for kind, _ in chain["elements"] if kind == "lockup")
        compared, mismatches, first, note = results[index]
        verdict = "PASS" if mismatches == 0 else "FAIL"
        failed |= mismatches != 0
        line = (f"scan_shift: chain {index:2d}  flops {chain['flops']:4d}  lockups {lockups}  "
                f"parity {chain['parity']}  bits {compared:4d}  mismatches {mismatches:4d}  {verdict}")
        if mismatches:
            line += f"  (first at bit {first}; {note})"
        print(line)

    if result:
        write_result(result, chains, results, problems, failed, len(words))
    print(f"scan_shift: {'FAIL' if failed else 'PASS'} on {netlist_file}, {len(words)} shift cycles at 10 ns")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
