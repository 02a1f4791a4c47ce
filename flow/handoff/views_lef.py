# ----------------------------------------------------------------------------
# views_lef.py  LEF abstract with the supply bumps as pins
# ----------------------------------------------------------------------------

import os
import re
import sys
import tomllib

from openroad import Design, Tech

# Bump pads as in flow/bumps.py
PAD = 16.0
BUMP_LAYER = "M9"
RAILS = {"VDD": "POWER", "VSS": "GROUND"}


def pads(points):
    """Feed points grouped by pad: points less than a pad edge apart share one."""
    groups = []
    for point in points:
        near = [group for group in groups
                if any(abs(point[0] - x) < PAD and abs(point[1] - y) < PAD for x, y in group)]
        groups = [group for group in groups if group not in near] + [[point] + [p for group in near for p in group]]
    return groups


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

source, bumps, target = sys.argv[1], sys.argv[2], sys.argv[3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

design.evalTclString(f"write_abstract_lef -bloat_occupied_layers {target}.partial")
with open(f"{target}.partial") as handle:
    text = handle.read()
os.remove(f"{target}.partial")

# ----------------------------------------------------------------------------
# Supply pins at the bumps
# ----------------------------------------------------------------------------

# One PORT per bump: the straps of its rail beneath the pad, cut to the pad
with open(bumps, "rb") as handle:
    sources = tomllib.load(handle)["power"]["sources"]
pins = []
for rail, use in RAILS.items():
    straps = [(box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
              for swire in block.findNet(rail).getSWires() for box in swire.getWires()
              if not box.isVia() and box.getTechLayer().getName() == BUMP_LAYER]
    points = [(x, y) for layer, x, y in sources[rail] if layer == BUMP_LAYER]
    ports = []
    for group in pads(points):
        xs, ys = [x for x, _ in group], [y for _, y in group]
        centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        rects = []
        for x0, y0, x1, y1 in straps:
            if any(x0 <= x <= x1 and y0 <= y <= y1 for x, y in group):
                rects.append((x0, max(y0, centre[1] - PAD / 2), x1, min(y1, centre[1] + PAD / 2)))
        fed = sum(1 for x, y in group if any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rects))
        if fed != len(group):
            sys.exit(f"views_lef: {len(group) - fed} feed points of the {rail} bump at {centre} lie on no strap")
        ports.append(f"    PORT\n      LAYER {BUMP_LAYER} ;\n"
                     + "".join(f"        RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;\n" for x0, y0, x1, y1 in rects)
                     + "    END\n")
    if not ports:
        sys.exit(f"views_lef: no {BUMP_LAYER} bumps of {rail} in {bumps}")
    pins.append(f"  PIN {rail}\n    DIRECTION INOUT ;\n    USE {use} ;\n{''.join(ports)}  END {rail}\n")
    print(f"views_lef: {rail} {len(ports)} bump ports, {len(points)} feed points")

# The abstract's own supply pins run the full straps; the bump ports replace them
text = re.sub(r"  PIN (VDD|VSS)\n.*?  END \1\n", "", text, flags=re.S)
if "\n  OBS\n" not in text:
    sys.exit("views_lef: the abstract has no obstructions")
text = text.replace("\n  OBS\n", "\n" + "".join(pins) + "  OBS\n", 1)

# The tool's obstructions end at the last shape, 2.26 um short of the north
# edge; each covers the whole die instead, so the chip routes nothing over it
die = block.getDieArea()
head, obstructions = text.split("\n  OBS\n", 1)
obstructions = re.sub(r"RECT\s+[-\d.]+ [-\d.]+ [-\d.]+ [-\d.]+ ;",
                      f"RECT 0 0 {die.xMax() / dbu:.3f} {die.yMax() / dbu:.3f} ;", obstructions)
text = head + "\n  OBS\n" + obstructions
with open(target, "w") as handle:
    handle.write(text)
print(f"views_lef: wrote {target}")
