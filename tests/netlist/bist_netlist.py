#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bist_netlist.py  Memory BIST through the TAP on the final netlist
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import HERE, ROOT, build, prepare

FAULT_MACRO = "u_buffer.u_bank1"

# Macros in the order of the fail mask bits
MACROS = ["u_buffer.u_bank0", "u_buffer.u_bank1"] + [
    f"g_engine[{engine}].u_engine.u_list_store.u_list{bank}" for engine in range(4) for bank in range(2)]

# Name, plusargs, expected fail mask (macro 1 is buffer bank 1)
RUNS = [
    ("no_fault",  [],                                0b0000000000),
    ("one_fault", [f"+bist_fault={FAULT_MACRO}"],    0b0000000010),
]


def run_bist(binary, work, name, plusargs, expected, seed):
    """One BIST run: True when the bench passes with the expected fail mask, and the fail mask read."""
    command = [str(binary), f"+expect_fail={expected:03x}", "+verilator+rand+reset+2",
               f"+verilator+seed+{seed}"] + plusargs
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    log = work / f"{name}.log"
    log.write_text(result.stdout + result.stderr)

    print(f"bist_netlist: ---- run {name} {' '.join(plusargs)}")
    for line in result.stdout.splitlines():
        if line.startswith("bist_netlist_tb:"):
            print(f"bist_netlist: {line.split(':', 1)[1].strip()}")

    # The memory model names every instance that it makes faulty
    faulty = [line for line in result.stdout.splitlines() if "stuck at 1" in line]
    for line in faulty:
        print(f"bist_netlist: fault model {line.strip()}")
    wanted_faults = 1 if plusargs else 0
    problems = []
    if len(faulty) != wanted_faults:
        problems.append(f"{len(faulty)} memory instances faulty, expected {wanted_faults}")
    if faulty and FAULT_MACRO not in faulty[0]:
        problems.append(f"fault landed in {faulty[0]}")
    final = re.search(r"final status ([0-9a-f]{3})", result.stdout)
    if final is None:
        problems.append("no final status read")
    elif int(final.group(1), 16) != (expected << 2 | 0b10):
        problems.append(f"final status {final.group(1)}, expected {expected << 2 | 0b10:03x}")
    verdicts = [line for line in result.stdout.splitlines() if re.match(r"bist_netlist_tb: (PASS|FAIL)", line)]
    if result.returncode != 0 or verdicts != ["bist_netlist_tb: PASS"]:
        problems.append(f"bench did not pass (status {result.returncode}, see {log})")

    for problem in problems:
        print(f"bist_netlist: FAIL {name}: {problem}")
    print(f"bist_netlist: run {name} {'PASS' if not problems else 'FAIL'}")
    return not problems, None if final is None else int(final.group(1), 16) >> 2


def write_result(path, outcomes):
    """Per macro: its fail bit in each run and its verdict, then the injected fault and whether it was flagged."""
    names = [name for name, _, _ in RUNS]
    lines = ["# Memory BIST (March C-) of the final netlist through the TAP; fail bit per run",
             f"# bit  {'macro':46s}  {'  '.join(f'{name:9s}' for name in names)}  result"]
    for bit, macro in enumerate(MACROS):
        bits = [None if mask is None else mask >> bit & 1 for _, mask in outcomes]
        wanted = [expected >> bit & 1 for _, _, expected in RUNS]
        marks = "  ".join(f"{'unread' if value is None else ('fail' if value else 'pass'):9s}" for value in bits)
        lines.append(f"{bit:5d}  {macro:46s}  {marks}  {'PASS' if bits == wanted else 'FAIL'}")
    fault_mask = outcomes[names.index("one_fault")][1]
    flagged = fault_mask is not None and fault_mask >> MACROS.index(FAULT_MACRO) & 1
    lines.append(f"# injected fault: {FAULT_MACRO} in run one_fault, {'flagged' if flagged else 'not flagged'}")
    lines.append(f"# result {'PASS' if all(passed for passed, _ in outcomes) else 'FAIL'}")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")
    print(f"bist_netlist: wrote {path}")


def main():
    parser = argparse.ArgumentParser(description="Memory BIST on the netlist through the TAP")
    parser.add_argument("--odb", default="build/flow/final.odb", help="database to write the netlist from")
    parser.add_argument("--netlist", help="netlist to simulate in place of the database's")
    parser.add_argument("--work", default="build/netlist/bist", help="scratch folder")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random start state")
    parser.add_argument("--result", help="text result of every macro")
    arguments = parser.parse_args()

    os.chdir(ROOT)
    work = Path(arguments.work)

    # A result of an earlier run never outlives a failed one
    result = Path(arguments.result) if arguments.result else None
    if result:
        result.unlink(missing_ok=True)

    netlist_file, simulated, structure = prepare(arguments, work)
    missing = [macro for macro in MACROS if f"{macro}.u_macro" not in structure.cells]
    if missing:
        sys.exit(f"bist_netlist: no macro {', '.join(missing)} in {netlist_file}")
    binary = build(HERE / "bist_netlist_tb.sv", "bist_netlist_tb", simulated, work)

    outcomes = [run_bist(binary, work, name, plusargs, expected, arguments.seed) for name, plusargs, expected in RUNS]
    passed = [run_passed for run_passed, _ in outcomes]
    if result:
        write_result(result, outcomes)
    verdict = "PASS" if all(passed) else "FAIL"
    print(f"bist_netlist: {verdict} on {netlist_file}, {sum(passed)} of {len(passed)} runs as expected")
    return 0 if all(passed) else 1


if __name__ == "__main__":
    sys.exit(main())
