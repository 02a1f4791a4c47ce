#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# synth_cones.py  Cell counts of two netlists by module cone
# ----------------------------------------------------------------------------

import argparse
import collections
import glob
import os
import re
import sys

parser = argparse.ArgumentParser(description="Compare the cells of two synthesized netlists by the module they feed.")
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--libs", required=True, help="folder of the Liberty views used by synthesis")
parser.add_argument("--macro-libs", nargs="*", default=[], help="Liberty views of the macros")
parser.add_argument("--depth", type=int, default=3, help="levels of hierarchy kept in a module name")
parser.add_argument("--types", action="store_true", help="also list the cell types whose counts differ")
args = parser.parse_args()


def fail(message):
    sys.exit(f"synth_cones: {message}")


# ----------------------------------------------------------------------------
# Pin directions and sequential cells from Liberty
# ----------------------------------------------------------------------------

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([^\"\s)]+)\"?\s*\)")
PIN = re.compile(r"^\s*(?:pin|bus)\s*\(\s*\"?([^\"\s)]+)\"?\s*\)")
DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")
STATE = re.compile(r"^\s*(ff|latch|statetable|memory)\s*\(")

outputs = collections.defaultdict(set)
stateful = set()
lib_files = sorted(glob.glob(os.path.join(args.libs, "*.lib"))) + args.macro_libs
if not lib_files:
    fail(f"no Liberty view in {args.libs}")
for path in lib_files:
    cell = pin = None
    with open(path) as handle:
        for line in handle:
            match = CELL.match(line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = PIN.match(line)
            if match and cell:
                pin = match.group(1)
                continue
            match = DIRECTION.match(line)
            if match and cell and pin and match.group(1) == "output":
                outputs[cell].add(pin)
                continue
            if STATE.match(line) and cell:
                stateful.add(cell)
for path in args.macro_libs:
    with open(path) as handle:
        for line in handle:
            match = CELL.match(line)
            if match:
                stateful.add(match.group(1))

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r"^  (\S+) (\\\S+ |\S+) *\($")
CONNECTION = re.compile(r"^    \.(\w+)\((.*)\),?$")
NAME = re.compile(r"\\\S+ |[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[hbd][0-9a-fA-FxXzZ]+")


def net_names(expression):
    names = []
    for item in NAME.findall(expression):
        item = item.strip()
        if "'" in item:
            continue
        names.append(item.lstrip("\\"))
    return names


def read_netlist(path):
    cells = {}
    ports = set()
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if current is None:
                if line.startswith("  output "):
                    declaration = line[len("  output "):].rstrip(";").strip()
                    match = re.match(r"^\[(\d+):(\d+)\]\s+(\S+)$", declaration)
                    if match:
                        high, low, base = int(match.group(1)), int(match.group(2)), match.group(3)
                        ports.update(f"{base}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
                    else:
                        ports.add(declaration)
                    continue
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("wire", "input", "output", "module", "assign"):
                    current = {"type": match.group(1), "name": match.group(2).strip().lstrip("\\"), "pins": {}}
                continue
            if line == "  );":
                cells[current["name"]] = current
                current = None
                continue
            match = CONNECTION.match(line)
            if match is None:
                fail(f"{path} line {number} not understood: {line}")
            current["pins"][match.group(1)] = net_names(match.group(2))
    if current is not None:
        fail(f"{path}: instance {current['name']} is not closed")
    if not cells:
        fail(f"{path}: no cell")
    return cells, ports


def module_of(name, depth):
    base = re.sub(r"\$_\w+_$", "", name)
    parts = re.split(r"\.(?![^\[]*\])", base)
    return ".".join(parts[:-1][:depth]) or "(top)"


def cone_counts(path):
    cells, ports = read_netlist(path)
    sinks = collections.defaultdict(list)
    for cell in cells.values():
        if cell["type"] not in outputs:
            fail(f"{path}: cell type {cell['type']} not in the Liberty views")
        for pin, names in cell["pins"].items():
            if pin not in outputs[cell["type"]]:
                for name in names:
                    sinks[name].append(cell["name"])

    # Each combinational cell goes to the modules of the registers, macros
    # and ports that its outputs reach through other combinational cells
    modules = {}
    reached = {}

    def bit(module):
        if module not in modules:
            modules[module] = 1 << len(modules)
        return modules[module]

    def reach(name):
        stack = [(name, False)]
        while stack:
            current, expanded = stack.pop()
            if current in reached:
                continue
            cell = cells[current]
            nets = [net for pin, names in cell["pins"].items() if pin in outputs[cell["type"]] for net in names]
            if not expanded:
                stack.append((current, True))
                for net in nets:
                    for sink in sinks[net]:
                        if sink not in reached and cells[sink]["type"] not in stateful:
                            stack.append((sink, False))
                continue
            mask = 0
            for net in nets:
                if net in ports:
                    mask |= bit("(ports)")
                for sink in sinks[net]:
                    if cells[sink]["type"] in stateful:
                        mask |= bit(module_of(sink, args.depth))
                    else:
                        mask |= reached.get(sink, 0)
            reached[current] = mask

    for cell in cells.values():
        if cell["type"] not in stateful:
            reach(cell["name"])
    names = {value: key for key, value in modules.items()}

    counts = collections.Counter()
    types = collections.Counter()
    for cell in cells.values():
        if cell["type"] in stateful:
            owner = module_of(cell["name"], args.depth)
        elif reached[cell["name"]] == 0:
            owner = "(unloaded)"
        else:
            mask = reached[cell["name"]]
            owners = [names[1 << index] for index in range(mask.bit_length()) if mask >> index & 1]
            owner = owners[0] if len(owners) == 1 else "(shared by several modules)"
        counts[owner] += 1
        types[(owner, cell["type"])] += 1
    return counts, types, len(cells)


before, before_types, before_total = cone_counts(args.before)
after, after_types, after_total = cone_counts(args.after)

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

print(f"before  {args.before}  {before_total} cells")
print(f"after   {args.after}  {after_total} cells")
print()
rows = sorted(set(before) | set(after), key=lambda name: (-abs(after[name] - before[name]), name))
width = max(len("module cone"), max(len(name) for name in rows))
print(f"{'module cone':<{width}}  {'before':>7}  {'after':>7}  {'change':>7}")
for name in rows:
    print(f"{name:<{width}}  {before[name]:>7}  {after[name]:>7}  {after[name] - before[name]:>+7}")
print(f"{'total':<{width}}  {before_total:>7}  {after_total:>7}  {after_total - before_total:>+7}")

if args.types:
    print()
    for name in rows:
        if after[name] == before[name] and not any(before_types[(name, kind)] != after_types[(name, kind)]
                                                   for kind in outputs):
            continue
        changes = sorted(((kind, after_types[(name, kind)] - before_types[(name, kind)])
                          for kind in {kind for owner, kind in list(before_types) + list(after_types)
                                       if owner == name}),
                         key=lambda item: (-abs(item[1]), item[0]))
        listed = " ".join(f"{kind}{change:+d}" for kind, change in changes if change)
        print(f"{name}: {listed}")
