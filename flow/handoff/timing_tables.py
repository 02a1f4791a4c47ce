# ----------------------------------------------------------------------------
# timing_tables.py  Slack, abstract and clock tables of the views
# ----------------------------------------------------------------------------

import fnmatch
import json
import os
import sys

HANDOFF_DIR = os.environ["HANDOFF_DIR"]
WORK_DIR = os.path.join(HANDOFF_DIR, "timing")
SIGNOFF_REPORT = os.environ.get("HANDOFF_SIGNOFF_REPORT", "")
MODES = ["func", "shift", "capture", "bist"]
READBACK_CORNERS = ["SS", "FF"]
CORNERS = ["SS", "TT", "FF"]
CLOCKS = ["clk", "ring_clk", "tck"]

# The written SDC must time exactly as the session that wrote it
TOLERANCE_PS = 0.01


def fields(name):
    with open(os.path.join(WORK_DIR, name)) as handle:
        return [line.split() for line in handle if line.strip()]


def write(name, lines):
    path = os.path.join(HANDOFF_DIR, name)
    with open(path + ".partial", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(path + ".partial", path)
    print("\n".join(lines))


# ----------------------------------------------------------------------------
# Read-back slack against the writing session and sign-off
# ----------------------------------------------------------------------------

signoff = {}
if SIGNOFF_REPORT and os.path.exists(SIGNOFF_REPORT):
    with open(SIGNOFF_REPORT) as handle:
        signoff = json.load(handle)["figures"]
    signoff_note = f"Sign-off figures are those of {SIGNOFF_REPORT}."
else:
    signoff_note = f"No sign-off report was found at '{SIGNOFF_REPORT}', so its columns are empty."


def signoff_ps(check, mode, corner):
    key = f"{check}_slack_{mode}_{corner}_ns"
    return f"{signoff[key] * 1000:.2f}" if key in signoff else "-"


faults = []
slack_lines = [
    "Worst slack in ps of each mode's delivered SDC, read back on the netlist with",
    "the delivered SPEF in a session of one corner, beside the session that",
    "wrote it (SS) and sign-off. " + signoff_note,
    "Untimed counts the endpoints that no constraint reaches in OpenSTA, and",
    "gates those among them at a clock gate's own pins. The shift SDC leaves",
    "the gates' test enable without a constant, so that OpenSTA passes their",
    "clock edge to the registers behind them, and those pins stay untimed.",
    "",
    f"{'mode':<8} {'corner':<6} {'setup':>9} {'own':>9} {'signoff':>9} {'hold':>9} {'own':>9} {'signoff':>9}"
    f" {'untimed':>8} {'gates':>6}",
]
for mode in MODES:
    original = {row[1]: row for row in fields(f"original_{mode}.txt")}
    for corner in READBACK_CORNERS:
        row = fields(f"readback_{mode}_{corner}.txt")[0]
        setup, hold = float(row[3]), float(row[5])
        own_setup = own_hold = "-"
        if corner in original:
            own_setup, own_hold = original[corner][3], original[corner][5]
            if abs(setup - float(own_setup)) > TOLERANCE_PS or abs(hold - float(own_hold)) > TOLERANCE_PS:
                faults.append(f"{mode} {corner}: read-back {setup} / {hold} ps, writing session {own_setup} / {own_hold} ps")
        slack_lines.append(
            f"{mode:<8} {corner:<6} {setup:>9.2f} {own_setup:>9} {signoff_ps('setup', mode, corner):>9}"
            f" {hold:>9.2f} {own_hold:>9} {signoff_ps('hold', mode, corner):>9} {row[7]:>8} {row[9]:>6}"
        )
write("timing_slack.txt", slack_lines)

# ----------------------------------------------------------------------------
# Abstract against the netlist at every timed port
# ----------------------------------------------------------------------------

# An abstract that reads a port check more than this apart from the derated
# netlist, in either direction, fails the hand-off
ABSTRACT_TOLERANCE_PS = 2.0
GROUPS = ["llr_in_*", "llr_out_*", "ring_in_*", "ring_out_*", "tap_tms tap_tdi", "tap_tdo", "scan_in*", "scan_out*"]
CHECKS = {("input", "late"): "setup", ("input", "early"): "hold",
          ("output", "late"): "max out", ("output", "early"): "min out"}


def port_group(port):
    name = port.split("[")[0]
    for group in GROUPS:
        if any(fnmatch.fnmatch(name, pattern) for pattern in group.split()):
            return group
    return name


abstract_faults = []
compared = 0
abstract_lines = [
    "Slack in ps at every port with a port delay, of the netlist with SPEF and",
    "of the Liberty abstract in a wrapper, under the functional constraints with",
    "their derates and without driving cells, port delays as numbers at each",
    "corner. Late is setup at inputs and the longest clock-to-output at outputs,",
    "early is hold and the shortest. Each port is compared at a rising and a",
    "falling edge. The worst slack of each view is given, and the change of the",
    "port and edge where the abstract differs most (abstract less netlist).",
    f"A change beyond {ABSTRACT_TOLERANCE_PS} ps either way fails.",
    "",
    f"{'corner':<6} {'ports':<16} {'check':<8} {'timing':<6} {'count':>5} {'netlist':>9} {'abstract':>9}"
    f" {'change':>8}  at",
]
for corner in CORNERS:
    netlist = {tuple(row[2:6]): row[6] for row in fields(f"wrapper_netlist_{corner}.txt")}
    abstract = {tuple(row[2:6]): row[6] for row in fields(f"wrapper_abstract_{corner}.txt")}
    if not netlist or netlist.keys() != abstract.keys():
        sys.exit(f"abstract: the {corner} comparison lacks figures")
    rows = {}
    for key in netlist:
        port, kind, timing, edge = key
        row = rows.setdefault((port_group(port), CHECKS[(kind, timing)], timing), {"ports": set(), "pairs": []})
        row["ports"].add(port)
        if netlist[key] == "untimed" or abstract[key] == "untimed":
            if netlist[key] != abstract[key]:
                abstract_faults.append(f"{corner} {port} {timing} {edge}: netlist {netlist[key]}, abstract {abstract[key]}")
            continue
        row["pairs"].append((float(netlist[key]), float(abstract[key]), f"{port} {edge}"))
    for group in GROUPS:
        for check, timing in (("setup", "late"), ("hold", "early"), ("max out", "late"), ("min out", "early")):
            row = rows.pop((group, check, timing), None)
            if row is None:
                continue
            count = len(row["ports"])
            if not row["pairs"]:
                abstract_lines.append(f"{corner:<6} {group:<16} {check:<8} {timing:<6} {count:>5} {'untimed':>9}"
                                      f" {'untimed':>9}")
                continue
            worst_netlist = min(pair[0] for pair in row["pairs"])
            worst_abstract = min(pair[1] for pair in row["pairs"])
            change, label = max(((round(pair[1] - pair[0], 2) + 0.0, pair[2]) for pair in row["pairs"]),
                                key=lambda item: abs(item[0]))
            compared += len(row["pairs"])
            for slack_netlist, slack_abstract, where in row["pairs"]:
                if abs(slack_abstract - slack_netlist) > ABSTRACT_TOLERANCE_PS:
                    abstract_faults.append(f"{corner} {where} {check}: netlist {slack_netlist:.2f} ps,"
                                           f" abstract {slack_abstract:.2f} ps")
            abstract_lines.append(f"{corner:<6} {group:<16} {check:<8} {timing:<6} {count:>5} {worst_netlist:>9.2f}"
                                  f" {worst_abstract:>9.2f} {change:>+8.2f}  {label}")
    for group, check, timing in rows:
        abstract_faults.append(f"{corner} {group}: no table row for {check}")
verdict = (f"FAIL: {len(abstract_faults)} port checks apart by more than {ABSTRACT_TOLERANCE_PS} ps or timed in one"
           f" view only" if abstract_faults else
           f"PASS: {compared} port checks within {ABSTRACT_TOLERANCE_PS} ps at {', '.join(CORNERS)}")
abstract_lines += ["", verdict] + abstract_faults[:20]
write("abstract_compare.txt", abstract_lines)

# ----------------------------------------------------------------------------
# Clock insertion and skew
# ----------------------------------------------------------------------------

clock_lines = [
    "Clock insertion delay in ps from each clock port to the register clock pins",
    "of the routed block with its SPEF and the functional constraints, SRAM",
    "clock pins left out. A register's insertion lies midway between its early",
    "and late arrival. Skew is the spread from the earliest to the latest",
    "register. Port registers capture from a timed input or launch to a timed",
    "output, and the last column gives the farthest of them from the mean of",
    "all registers.",
    "",
    f"{'clock':<9} {'corner':<6} {'registers':<9} {'count':>6} {'min':>7} {'mean':>7} {'max':>7} {'skew':>6} {'from mean':>9}",
]
for clock in CLOCKS:
    for corner in CORNERS:
        rows = {row[2]: row for row in fields(f"clocks_{corner}.txt") if row[0] == clock}
        for kind, label in (("all", "all"), ("port", "port")):
            row = rows[kind]
            apart = row[8] if kind == "port" else ""
            clock_lines.append(
                f"{clock:<9} {corner:<6} {label:<9} {row[3]:>6} {row[4]:>7} {row[5]:>7} {row[6]:>7} {row[7]:>6} {apart:>9}"
            )
write("clocks.txt", clock_lines)

if faults:
    sys.exit("sdc: the delivered SDC times otherwise than the session that wrote it: " + "; ".join(faults))
if abstract_faults:
    sys.exit(f"abstract: {len(abstract_faults)} port checks of the Liberty abstracts differ from the netlist,"
             f" see abstract_compare.txt")
print(f"timing_tables: PASS {len(MODES)} modes read back at SS as written, within {TOLERANCE_PS} ps;"
      f" abstracts within {ABSTRACT_TOLERANCE_PS} ps of the derated netlist on {compared} port checks")
