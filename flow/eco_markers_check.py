#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_markers_check.py  Router checker on a database in a box
# ----------------------------------------------------------------------------

import argparse
import os
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser(description="Run drt::check_drc on a database inside a box.")
parser.add_argument("database")
parser.add_argument("report")
parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"),
                    help="checked box in um, as eco_route prints it")
parser.add_argument("--gcell-step", type=int,
                    help="gcell pitch in nm for this check only; the database is not written")
parser.add_argument("--gcell-origin", type=int, default=0,
                    help="offset in nm of the first gcell from the die corner, with --gcell-step")
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Database and gcell grid
# ----------------------------------------------------------------------------

tech = Tech()
design = Design(tech)
design.evalTclString(f"read_db {args.database}")
block = design.getBlock()
unit = block.getDbUnitsPerMicron()
die = block.getDieArea()
grid = block.getGCellGrid()
if grid is None:
    sys.exit(f"eco_markers_check: {args.database} has no gcell grid")

# The checker cuts its box into tiles of whole gcells, so a new pitch or
# origin moves every tile edge while the wires stay where they are.  With a
# new pitch the checker ran past 16 GB on the whole ECO box (80 x 145 um),
# so a moved grid is checked in a box of some 25 um.
if args.gcell_step:
    step = args.gcell_step
    origin = args.gcell_origin
    grid.resetGrid()
    grid.addGridPatternX(die.xMin() + origin, (die.dx() - origin) // step, step)
    grid.addGridPatternY(die.yMin() + origin, (die.dy() - origin) // step, step)

for axis, patterns, pattern in (("X", grid.getNumGridPatternsX(), grid.getGridPatternX),
                                ("Y", grid.getNumGridPatternsY(), grid.getGridPatternY)):
    for index in range(patterns):
        origin, count, step = pattern(index)
        print(f"eco_markers_check: gcell grid {axis} {origin} DO {count} STEP {step}")

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

box = [round(value * unit) for value in args.box]
if os.path.exists(args.report):
    os.remove(args.report)
status = design.evalTclString(
    f"catch {{drt::check_drc -box {{{' '.join(str(value) for value in box)}}} -output_file {args.report}}} message")
if status != "0":
    sys.exit(f"eco_markers_check: the router's checker stopped: {design.evalTclString('set message')}")
if not os.path.exists(args.report):
    sys.exit(f"eco_markers_check: the router's checker wrote no {args.report}")
with open(args.report) as handle:
    count = sum(1 for line in handle if line.startswith("violation type:"))
print(f"eco_markers_check: {count} markers in {args.report}")
