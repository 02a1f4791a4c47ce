# ----------------------------------------------------------------------------
# views_pins_check.py  Pin order table read back against the LEF abstract
# ----------------------------------------------------------------------------

import sys

from openroad import Tech

TOP = "mildura_ldec"
EDGES = ("west", "south", "east", "north")

tech_lef, abstract, table = sys.argv[1:4]
problems = []

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

listed = {}
sequence = []
with open(table) as handle:
    for number, line in enumerate(handle, 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 7 or fields[0] not in EDGES:
            sys.exit(f"views_pins_check: FAIL {table} line {number} is no pin row: {line.strip()}")
        edge, _, name, layer = fields[:4]
        x, y, width = (float(value) for value in fields[4:])
        listed[name] = (edge, layer, round(x, 3), round(y, 3), round(width, 3))
        sequence.append((EDGES.index(edge), x if edge in ("south", "north") else y))
if sequence != sorted(sequence):
    problems.append("rows are not in edge order and sorted along each edge")

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

tech = Tech()
tech.readLef(tech_lef)
tech.readLef(abstract)
master = tech.getDB().findMaster(TOP)
if master is None:
    sys.exit(f"views_pins_check: FAIL no macro {TOP} in {abstract}")
dbu = tech.getDB().getTech().getDbUnitsPerMicron()
width, height = master.getWidth(), master.getHeight()

pins = {}
for mterm in master.getMTerms():
    if mterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for mpin in mterm.getMPins() for box in mpin.getGeometry()]
    if len(boxes) != 1:
        problems.append(f"pin {mterm.getName()} has {len(boxes)} shapes in the abstract")
        continue
    box = boxes[0]
    touching = [edge for edge, touches in zip(EDGES, (box.xMin() == 0, box.yMin() == 0, box.xMax() == width,
                                                      box.yMax() == height)) if touches]
    edge = touching[0] if len(touching) == 1 else f"edges {touching}"
    along_x = edge in ("south", "north")
    pins[mterm.getName()] = (edge, box.getTechLayer().getName(), round((box.xMin() + box.xMax()) / 2 / dbu, 3),
                             round((box.yMin() + box.yMax()) / 2 / dbu, 3),
                             round((box.getDX() if along_x else box.getDY()) / dbu, 3))

# ----------------------------------------------------------------------------
# Compare
# ----------------------------------------------------------------------------

for name in sorted(set(pins) - set(listed)):
    problems.append(f"pin {name} of the abstract is not in the table")
for name in sorted(set(listed) - set(pins)):
    problems.append(f"row {name} is no pin of the abstract")
for name in sorted(set(listed) & set(pins)):
    if listed[name] != pins[name]:
        problems.append(f"row {name} {listed[name]} differs from the abstract {pins[name]}")

for problem in problems:
    print(f"views_pins_check: FAIL {problem}")
if problems:
    sys.exit(1)
counts = {edge: sum(1 for row in listed.values() if row[0] == edge) for edge in EDGES}
print(f"views_pins_check: PASS {len(listed)} rows match the abstract's pins by edge, layer, centre and width "
      f"({', '.join(f'{count} {edge}' for edge, count in counts.items())})")
