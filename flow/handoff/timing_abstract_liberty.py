# ----------------------------------------------------------------------------
# timing_abstract_liberty.py  Port timing of the Liberty abstract from figures
# ----------------------------------------------------------------------------

import os
import re
import sys

MODEL, FIGURES, LIBRARY = sys.argv[1:4]

CHECKS = {"setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
          "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall")}
LAUNCHES = {"rising_edge": "rise", "falling_edge": "fall"}


def fail(message):
    sys.exit(f"abstract: {message}")


# ----------------------------------------------------------------------------
# Figures of the netlist
# ----------------------------------------------------------------------------

# input PORT CHECK DATA CLOCK EDGE VALUE
# output PORT SIDE TRANSITION CLOCK EDGE LOAD DELAY SLEW
constraints = {}
delays = {}
with open(FIGURES) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "input" and len(fields) == 7:
            constraints[tuple(fields[1:6])] = float(fields[6])
        elif fields[0] == "output" and len(fields) == 9:
            delays.setdefault(tuple(fields[1:6]), {})[fields[6]] = (float(fields[7]), float(fields[8]))
        else:
            fail(f"{FIGURES} line {number} is not a port figure: {line.strip()}")
if not constraints or not delays:
    fail(f"{FIGURES} holds no input or no output figures")

used = set()


def constraint(port, check, data, clock, edge):
    key = (port, check, data, clock, edge)
    if key not in constraints:
        fail(f"no {check} figure for {data} data at {port} against the {edge} edge of {clock}")
    used.add(key)
    return constraints[key]


def table(port, side, transition, clock, edge, loads):
    key = (port, side, transition, clock, edge)
    figures = delays.get(key, {})
    missing = [load for load in loads if load not in figures]
    if missing:
        fail(f"no {side} {transition} delay at {port} from the {edge} edge of {clock} at {', '.join(missing)} fF")
    used.add(key)
    return [figures[load] for load in loads]


# ----------------------------------------------------------------------------
# Groups of the written model
# ----------------------------------------------------------------------------

with open(MODEL) as handle:
    text = handle.read()


def group_end(start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    fail(f"{MODEL} ends inside a group")


templates = re.findall(r'lu_table_template\((\S+)\) \{\s*variable_1 : total_output_net_capacitance;\s*'
                       r'index_1\("([^"]+)"\);', text)
if len(templates) != 1:
    fail(f"{MODEL} has no single load table template")
template, index = templates[0]
loads = [load.strip() for load in index.split(",")]


def values(numbers):
    return ",".join(f"{number:.5f}" for number in numbers)


def constraint_group(clock, timing_type, rise, fall):
    return (f'timing() {{\n'
            f'        related_pin : "{clock}";\n'
            f'        timing_type : {timing_type};\n'
            f'        rise_constraint(scalar) {{\n'
            f'          values("{rise:.5f}");\n'
            f'        }}\n'
            f'        fall_constraint(scalar) {{\n'
            f'          values("{fall:.5f}");\n'
            f'        }}\n'
            f'      }}')


def delay_group(clock, timing_type, rise, fall, label):
    lines = ['timing() {', f'        related_pin : "{clock}";', f'        timing_type : {timing_type};']
    if label:
        lines.append(f'        sdf_cond : "{label}";')
    for name, figures, column in (("cell_rise", rise, 0), ("rise_transition", rise, 1),
                                  ("cell_fall", fall, 0), ("fall_transition", fall, 1)):
        lines += [f'        {name}({template}) {{',
                  f'          index_1("{index}");',
                  f'          values("{values(figure[column] for figure in figures)}");',
                  '        }']
    lines.append('      }')
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Rewritten port timing
# ----------------------------------------------------------------------------

# Checks at the inputs take the derated figures, since a timer never derates
# a check. Each output gets its late arc and an early arc beside it; OpenSTA
# keeps two arcs between one pair of pins only where they differ in a
# condition, so the early one is marked by its sdf_cond. The delay tables
# already hold the port's own wire and pin from the SPEF, so an output pin
# keeps no capacitance of its own, which would count twice.
outputs = {key[0] for key in delays}
ports = {key[0] for key in constraints} | outputs
pieces = []
position = 0
rewritten = {"checks": 0, "outputs": 0}
for match in re.finditer(r'pin\("([^"]+)"\) \{', text):
    port = match.group(1)
    if port not in ports:
        continue
    end = group_end(match.start())
    body = text[match.start():end]
    groups = []
    for timing in re.finditer(r'timing\(\) \{', body):
        group = body[timing.start():group_end(match.start() + timing.start()) - match.start()]
        clock = re.search(r'related_pin : "([^"]+)";', group)
        kind = re.search(r'timing_type : (\S+);', group)
        if not clock or not kind:
            fail(f"timing group of {port} without a related pin or type")
        clock, kind = clock.group(1), kind.group(1)
        if kind in CHECKS:
            check, edge = CHECKS[kind]
            new = constraint_group(clock, kind, constraint(port, check, "rise", clock, edge),
                                   constraint(port, check, "fall", clock, edge))
            rewritten["checks"] += 1
        elif kind in LAUNCHES:
            edge = LAUNCHES[kind]
            late = [table(port, "late", transition, clock, edge, loads) for transition in ("rise", "fall")]
            early = [table(port, "early", transition, clock, edge, loads) for transition in ("rise", "fall")]
            for side_late, side_early in zip(late, early):
                if any(low[0] > high[0] for low, high in zip(side_early, side_late)):
                    fail(f"early delay above the late one at {port}")
            new = delay_group(clock, kind, *late, None) + "\n      " + delay_group(clock, kind, *early, "early")
            rewritten["outputs"] += 1
        else:
            fail(f"{port} has a {kind} arc that the figures do not cover")
        groups.append((timing.start(), timing.start() + len(group), new))
    cursor = 0
    rebuilt = ""
    for start, stop, new in groups:
        rebuilt += body[cursor:start] + new
        cursor = stop
    rebuilt += body[cursor:]
    if port in outputs:
        rebuilt = re.sub(r'capacitance : [0-9.]+;', 'capacitance : 0.0000;', rebuilt, count=1)
    pieces += [text[position:match.start()], rebuilt]
    position = end
pieces.append(text[position:])

unused = (set(constraints) | set(delays)) - used
if unused:
    fail(f"{len(unused)} port figures have no arc in the model, for example {' '.join(sorted(unused)[0])}")

library = "".join(pieces)
library = re.sub(r'(comment\s*: )"[^"]*";',
                 r'\1"Written by write_timing_model, port timing by timing_abstract_liberty.py from the netlist";',
                 library, count=1)
with open(LIBRARY + ".partial", "w") as handle:
    handle.write(library)
os.replace(LIBRARY + ".partial", LIBRARY)
print(f"timing_abstract_liberty: {rewritten['checks']} check arcs and {rewritten['outputs']} outputs rewritten")
