#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_markers.py  Router checker markers by rule, layer and tile
# ----------------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Classify the markers of drt::check_drc reports.")
parser.add_argument("reports", nargs="+", help="check reports (route_passN.check.rpt)")
parser.add_argument("--log", help="log of the check session, for its GCELLGRID lines")
parser.add_argument("--gcell", nargs=3, type=int, metavar=("X0", "Y0", "STEP"),
                    help="gcell grid origin and pitch in nm, instead of --log")
parser.add_argument("--routed", help="nets that the ECO routed, one a line (route_all.txt)")
parser.add_argument("--against", help="a second report; markers found in it exactly are counted")
parser.add_argument("--edge-band", type=int, default=40,
                    help="largest distance in nm from a tile edge at which a marker counts as on it")
parser.add_argument("--tile-gcells", type=int, default=7, help="gcells along a side of a checker tile")
args = parser.parse_args()

# Report coordinates are in um, distances here in nm
UNIT = 1000

# The checker of this OpenROAD build cuts its box into tiles of 7 x 7 gcells
# counted from the grid origin, and a tile edge leaves markers on wires that
# are clean.  With 570 nm gcells every such marker lies within 36 nm of an
# edge, while the corner conflicts that the ECO mended lay 372 nm or more
# from one, so the band is set at 40 nm.  Moving the grid moves the edge
# markers and can change their distance from the edge, so the band holds for
# the flow's own grid only.
TILE_GCELLS = args.tile_gcells

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# The checker writes one marker a violation:
#   violation type: Corner Spacing
#       srcs: net:_07176_ net:net4630
#       bbox = (60.6400, 5.0300) - (60.6600, 5.0500) on Layer M3
# Any other line stops the script, so that no marker is counted unread.
SOURCE = re.compile(r"^(net|inst|iterm|bterm|obs|blockage|pin):(\S+)$")
BOX = re.compile(r"^bbox = \( *(-?[\d.]+), *(-?[\d.]+) *\) - \( *(-?[\d.]+), *(-?[\d.]+) *\) on Layer (\S+)$")


def fail(message):
    sys.exit(f"eco_markers: {message}")


def read_markers(path):
    markers = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            where = f"{path} line {number}"
            if not text:
                continue
            if text.startswith("violation type:"):
                rule = text.split(":", 1)[1].strip()
                if not rule:
                    fail(f"{where}: a marker without a rule")
                markers.append({"rule": rule, "sources": None, "box": None, "layer": None, "line": number})
                continue
            if not markers:
                fail(f"{where} not understood: {text}")
            marker = markers[-1]
            if text.startswith("srcs:") and marker["sources"] is None:
                sources = []
                for item in text.split()[1:]:
                    match = SOURCE.match(item)
                    if match is None:
                        fail(f"{where}: source not understood: {item}")
                    sources.append((match.group(1), match.group(2)))
                marker["sources"] = tuple(sorted(sources))
            elif text.startswith("bbox") and marker["box"] is None:
                match = BOX.match(text)
                if match is None:
                    fail(f"{where} not understood: {text}")
                marker["box"] = tuple(round(float(value) * UNIT) for value in match.groups()[:4])
                marker["layer"] = match.group(5)
            else:
                fail(f"{where} not understood: {text}")
    for marker in markers:
        if marker["sources"] is None or marker["box"] is None:
            fail(f"{path} line {marker['line']}: marker {marker['rule']} lacks its sources or box")
    return markers


def marker_key(marker):
    return marker["rule"], marker["layer"], marker["box"], marker["sources"]


# ----------------------------------------------------------------------------
# Gcell grid and tiles
# ----------------------------------------------------------------------------

GRID_LINE = re.compile(r"GCELLGRID ([XY]) (-?\d+) DO (\d+) STEP (\d+)")


def read_grid(path):
    grid = {}
    with open(path) as handle:
        for line in handle:
            match = GRID_LINE.search(line)
            if match:
                grid[match.group(1)] = (int(match.group(2)), int(match.group(4)))
    if set(grid) != {"X", "Y"}:
        fail(f"{path} gives no GCELLGRID X and Y line")
    return grid


if args.gcell:
    grid = {"X": (args.gcell[0], args.gcell[2]), "Y": (args.gcell[1], args.gcell[2])}
elif args.log:
    grid = read_grid(args.log)
else:
    fail("the gcell grid is needed, from --log or --gcell")


def edge_distance(low, high, origin, tile):
    """Distance from the span low..high to the nearest tile edge, 0 if it crosses one."""
    nearest = origin + round(((low + high) / 2 - origin) / tile) * tile
    if low <= nearest <= high:
        return 0
    return min(abs(low - nearest), abs(high - nearest))


def tile_distance(marker):
    x1, y1, x2, y2 = marker["box"]
    x0, x_step = grid["X"]
    y0, y_step = grid["Y"]
    return min(edge_distance(x1, x2, x0, TILE_GCELLS * x_step), edge_distance(y1, y2, y0, TILE_GCELLS * y_step))


# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------

routed = set()
if args.routed:
    with open(args.routed) as handle:
        routed = set(handle.read().split())
    if not routed:
        fail(f"{args.routed} names no net")

other = None
if args.against:
    other = {marker_key(marker) for marker in read_markers(args.against)}

COLUMNS = ["markers", "on edge", "off edge", "ECO net"] + (["in other"] if other is not None else [])

for path in args.reports:
    markers = read_markers(path)
    rows = {}
    off_edge = []
    for marker in markers:
        distance = tile_distance(marker)
        marker["distance"] = distance
        eco = any(kind == "net" and name in routed for kind, name in marker["sources"])
        counts = rows.setdefault((marker["rule"], marker["layer"]), [0] * len(COLUMNS))
        counts[0] += 1
        counts[1 if distance <= args.edge_band else 2] += 1
        counts[3] += eco
        if other is not None:
            counts[4] += marker_key(marker) in other
        if distance > args.edge_band:
            off_edge.append(marker)

    x0, x_step = grid["X"]
    y0, y_step = grid["Y"]
    print(f"report     {path}")
    print(f"tile       {TILE_GCELLS} x {TILE_GCELLS} gcells of {x_step} x {y_step} nm "
          f"from ({x0}, {y0}), edge band {args.edge_band} nm")
    if other is not None:
        print(f"other      {args.against}")
    print()

    rule_width = max([len("rule")] + [len(rule) for rule, _ in rows])
    print(f"{'rule':<{rule_width}}  {'layer':<5}" + "".join(f"  {name:>8}" for name in COLUMNS))
    total = [0] * len(COLUMNS)
    for (rule, layer), counts in sorted(rows.items()):
        print(f"{rule:<{rule_width}}  {layer:<5}" + "".join(f"  {count:>8}" for count in counts))
        total = [sum(pair) for pair in zip(total, counts)]
    print(f"{'total':<{rule_width}}  {'':<5}" + "".join(f"  {count:>8}" for count in total))

    if markers:
        distances = sorted(marker["distance"] for marker in markers)
        on = [distance for distance in distances if distance <= args.edge_band]
        print()
        print(f"distance to the nearest tile edge: {distances[0]} to {distances[-1]} nm"
              + (f", on edge at most {on[-1]} nm" if on else ""))
    for marker in off_edge:
        x1, y1, x2, y2 = marker["box"]
        names = " ".join(f"{kind}:{name}" for kind, name in marker["sources"])
        print(f"off edge   {marker['rule']} {marker['layer']} ({x1 / UNIT:.3f}, {y1 / UNIT:.3f}) - "
              f"({x2 / UNIT:.3f}, {y2 / UNIT:.3f}) {marker['distance']} nm {names}")
    print()
