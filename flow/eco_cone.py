#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_cone.py  Fan-in cones of ECO registers as OpenDB edits
# ----------------------------------------------------------------------------
"""Write the fan-in cones of the named registers of a synthesized netlist as
a Tcl script of OpenDB edits on the routed database.

The cone of a register's D pin is traced back through combinational cells up
to register and macro outputs and input ports, which exist in the database
under the same names. Gate and net names of a new synthesis do not match the
database, so every cone cell is created afresh as eco_cell_N and every net
inside the cone as eco_net_N.
"""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "H", "L", "CON", "SN", "GCLK"}
LEAF_MASTERS = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG|fakeram)")
MACRO_OUTPUT = re.compile(r"^rd_out")

CELL = re.compile(r"^  (\S+) (\S+)\s+\($")
CONNECTION = re.compile(r"^    \.(\w+)\((.*)\),?$")
PORT = re.compile(r"^  input (?:\[(\d+):(\d+)\] )?(\S+);$")


def database_name(name):
    """Name of an instance or net as OpenDB stores it."""
    if name.startswith("\\"):
        name = name[1:]
        name = name.replace("[", "\\[").replace("]", "\\]")
    return name


def read_netlist(path):
    cells = {}
    inputs = set()
    current = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = PORT.match(line)
            if match:
                msb, lsb, name = match.groups()
                if msb is None:
                    inputs.add(name)
                else:
                    low, high = sorted((int(msb), int(lsb)))
                    inputs.update(f"{name}[{bit}]" for bit in range(low, high + 1))
                continue
            match = CELL.match(line)
            if match and not line.startswith("  module"):
                master, name = match.groups()
                current = {"master": master, "pins": {}}
                cells[name.strip()] = current
                continue
            match = CONNECTION.match(line)
            if match and current is not None:
                pin, net = match.groups()
                current["pins"][pin] = net.strip()
                continue
            if line.strip() == ");":
                current = None
    return cells, inputs


def is_output(master, pin):
    if master.startswith("fakeram"):
        return bool(MACRO_OUTPUT.match(pin))
    return pin in OUTPUT_PINS


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("script")
    parser.add_argument("--register", action="append", required=True,
                        help="regular expression for register names, as the netlist gives them without the escape")
    arguments = parser.parse_args()

    cells, inputs = read_netlist(arguments.netlist)

    drivers = {}
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            if is_output(cell["master"], pin):
                if net in drivers:
                    sys.exit(f"eco_cone: net {net} has two drivers")
                drivers[net] = (name, pin)

    targets = sorted(name for name in cells
                     if any(re.fullmatch(pattern, name.lstrip("\\")) for pattern in arguments.register))
    if not targets:
        sys.exit("eco_cone: no register matches " + " ".join(arguments.register))
    for name in targets:
        if not LEAF_MASTERS.match(cells[name]["master"]) or "D" not in cells[name]["pins"]:
            sys.exit(f"eco_cone: {name} is not a register with a D pin")

    # Trace each D pin back to registers, macros, ports and constants
    cone = []
    leaves = {}
    seen = set()
    pending = [cells[name]["pins"]["D"] for name in targets]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ("1'h0", "1'h1", "1'b0", "1'b1"):
            sys.exit(f"eco_cone: constant {net} in a cone; tie cells expected")
        if net in inputs:
            leaves[net] = ("port", net)
            continue
        if net not in drivers:
            sys.exit(f"eco_cone: net {net} has no driver")
        cell_name, pin = drivers[net]
        cell = cells[cell_name]
        if LEAF_MASTERS.match(cell["master"]):
            leaves[net] = ("pin", cell_name, pin)
            continue
        cone.append(cell_name)
        for input_pin, input_net in cell["pins"].items():
            if not is_output(cell["master"], input_pin):
                pending.append(input_net)

    cone.sort(key=lambda name: (cells[name]["master"], name))
    cell_index = {name: index for index, name in enumerate(cone, 1)}
    net_index = {}
    for name in cone:
        for pin, net in cells[name]["pins"].items():
            if is_output(cells[name]["master"], pin) and net not in net_index:
                net_index[net] = len(net_index) + 1

    def net_expression(net):
        if net in net_index:
            return f"[$block findNet eco_net_{net_index[net]}]"
        leaf = leaves[net]
        if leaf[0] == "port":
            return f"[eco_port_net {{{database_name(leaf[1])}}}]"
        return f"[eco_pin_net {{{database_name(leaf[1])}}} {leaf[2]}]"

    lines = [
        "# Generated by flow/eco_cone.py from " + arguments.netlist + "; do not edit",
        f"# {len(targets)} registers, {len(cone)} cells, {len(net_index)} nets, {len(leaves)} leaves",
        "",
    ]
    for net, index in sorted(net_index.items(), key=lambda item: item[1]):
        lines.append(f"odb::dbNet_create $block eco_net_{index}")
    lines.append("")
    for name in cone:
        cell = cells[name]
        lines.append(f"eco_cell {cell_index[name]} {cell['master']} {{{name}}}")
        for pin, net in cell["pins"].items():
            lines.append(f"eco_connect {cell_index[name]} {pin} {net_expression(net)}")
    lines.append("")
    for name in targets:
        lines.append(f"eco_rewire_d {{{database_name(name)}}} {net_expression(cells[name]['pins']['D'])}")

    with open(arguments.script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco_cone: {len(targets)} registers, {len(cone)} cells, {len(net_index)} nets, "
          f"{len(leaves)} leaves written to {arguments.script}")


if __name__ == "__main__":
    main()
