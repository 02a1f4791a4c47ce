# ----------------------------------------------------------------------------
# timing_tables.py  Slack, abstract and clock tables of the views
# ----------------------------------------------------------------------------

import json
import os
import sys

HANDOFF_DIR = os.environ["HANDOFF_DIR"]
WORK_DIR = os.path.join(HANDOFF_DIR, "timing")
SIGNOFF_REPORT = os.environ.get("HANDOFF_SIGNOFF_REPORT", "")
MODES = ["func", "shift", "capture", "bist"]
READBACK_CORNERS = ["SS", "FF"]
CLOCK_CORNERS = ["SS", "TT", "FF"]
CLOCKS = ["clk", "ring_clk", "tck"]

# The written SDC must time exactly as the mode's own files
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
# Read-back slack against the mode's own files and sign-off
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
    "the delivered SPEF in a session of one corner, beside the mode's own",
    "constraint files (SS) and sign-off. " + signoff_note,
    "Untimed counts the endpoints that no clock reaches in OpenSTA with the",
    "kit's Liberty, which passes no edge through a clock gate whose test enable",
    "is held, so in shift the registers behind clock gates are untimed there.",
    "",
    f"{'mode':<8} {'corner':<6} {'setup':>9} {'own':>9} {'signoff':>9} {'hold':>9} {'own':>9} {'signoff':>9} {'untimed':>8}",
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
                faults.append(f"{mode} {corner}: read-back {setup} / {hold} ps, own files {own_setup} / {own_hold} ps")
        slack_lines.append(
            f"{mode:<8} {corner:<6} {setup:>9.2f} {own_setup:>9} {signoff_ps('setup', mode, corner):>9}"
            f" {hold:>9.2f} {own_hold:>9} {signoff_ps('hold', mode, corner):>9} {row[7]:>8}"
        )
write("timing_slack.txt", slack_lines)

# ----------------------------------------------------------------------------
# Abstract against the netlist on the LLR ports
# ----------------------------------------------------------------------------

abstract_lines = [
    "Worst slack in ps on the LLR ports of the netlist with SPEF and of the",
    "Liberty abstract, under the functional constraints without driving cells,",
    "port delays as numbers at each corner. Derated times use the SDC's 5%",
    "early and late derates, nominal times none.",
    "",
    f"{'corner':<6} {'timing':<8} {'ports':<10} {'check':<6} {'netlist':>9} {'abstract':>9} {'change':>8}",
]
for corner in READBACK_CORNERS:
    netlist = {tuple(row[2:6]): float(row[6]) for row in fields(f"wrapper_netlist_{corner}.txt")}
    abstract = {tuple(row[2:6]): float(row[6]) for row in fields(f"wrapper_abstract_{corner}.txt")}
    if netlist.keys() != abstract.keys():
        sys.exit(f"abstract: the {corner} comparison lacks figures")
    for key in netlist:
        timing, _, ports, check = key
        abstract_lines.append(
            f"{corner:<6} {timing:<8} {ports:<10} {check:<6} {netlist[key]:>9.2f} {abstract[key]:>9.2f}"
            f" {abstract[key] - netlist[key]:>+8.2f}"
        )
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
    for corner in CLOCK_CORNERS:
        rows = {row[2]: row for row in fields(f"clocks_{corner}.txt") if row[0] == clock}
        for kind, label in (("all", "all"), ("port", "port")):
            row = rows[kind]
            apart = row[8] if kind == "port" else ""
            clock_lines.append(
                f"{clock:<9} {corner:<6} {label:<9} {row[3]:>6} {row[4]:>7} {row[5]:>7} {row[6]:>7} {row[7]:>6} {apart:>9}"
            )
write("clocks.txt", clock_lines)

if faults:
    sys.exit("sdc: the delivered SDC times otherwise than the mode's files: " + "; ".join(faults))
print(f"timing_tables: PASS {len(MODES)} modes read back at SS as their own files time, within {TOLERANCE_PS} ps")
