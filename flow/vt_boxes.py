# ----------------------------------------------------------------------------
# vt_boxes.py  Cell boxes by threshold flavour, as text
# ----------------------------------------------------------------------------
import re
import sys

import odb

database_file, changes_file, boxes_file = sys.argv[1:4]

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
KINDS = {"SL": "slvt", "L": "lvt", "R": "rvt"}

swapped = {}
with open(changes_file) as changes:
    for line in changes:
        if line.startswith("#") or not line.strip():
            continue
        name, before, after = line.split()
        swapped[name] = "to_" + KINDS[FLAVOUR.search(after).group(1)]

database = odb.dbDatabase.create()
odb.read_db(database, database_file)
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()

counts = {}
with open(boxes_file, "w") as out:
    die = block.getDieArea()
    out.write(f"die {die.xMin() / unit} {die.yMin() / unit} {die.xMax() / unit} {die.yMax() / unit}\n")

    for instance in block.getInsts():
        master = instance.getMaster()
        match = FLAVOUR.search(master.getName())
        if master.isBlock():
            kind = "macro"
        elif master.isFiller() or master.getName().startswith("TAPCELL") or match is None:
            kind = "fill"
        else:
            kind = swapped.get(instance.getName(), KINDS[match.group(1)])
        counts[kind] = counts.get(kind, 0) + 1
        # The few cells left at a low threshold are drawn 0.4 um larger on each side, to show at the picture's scale
        grow = 0.4 if kind in ("slvt", "lvt", "to_lvt") else 0.0
        box = instance.getBBox()
        out.write(f"{kind} {box.xMin() / unit - grow} {box.yMin() / unit - grow} "
                  f"{box.xMax() / unit + grow} {box.yMax() / unit + grow}\n")

missing = len(swapped) - counts.get("to_lvt", 0) - counts.get("to_rvt", 0)
print("vt_boxes: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
if missing:
    sys.exit(f"vt_boxes: {missing} swapped instances of {changes_file} are not in {database_file}")
