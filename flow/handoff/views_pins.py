# ----------------------------------------------------------------------------
# views_pins.py  Pin order table of the signal ports
# ----------------------------------------------------------------------------

import sys

from openroad import Design, Tech

# Edges in table order; each runs south to north or west to east
EDGES = ("west", "south", "east", "north")

source, target = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

# ----------------------------------------------------------------------------
# Pins by edge
# ----------------------------------------------------------------------------

rows = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if len(boxes) != 1:
        sys.exit(f"views_pins: port {bterm.getName()} has {len(boxes)} pin shapes, expected one")
    box = boxes[0]
    touching = [edge for edge, touches in zip(EDGES, (box.xMin() == die.xMin(), box.yMin() == die.yMin(),
                                                      box.xMax() == die.xMax(), box.yMax() == die.yMax())) if touches]
    if len(touching) != 1:
        sys.exit(f"views_pins: port {bterm.getName()} touches edges {touching or 'none'}")
    edge = touching[0]
    along_x = edge in ("south", "north")
    centre = ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)
    width = (box.getDX() if along_x else box.getDY()) / dbu
    rows.append((EDGES.index(edge), centre[0] if along_x else centre[1], edge, bterm.getName(),
                 box.getTechLayer().getName(), centre, width))

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

lines = [f"# Signal pins of {block.getName()}, die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um; "
         f"edges {', '.join(EDGES)}, each south to north or west to east; centres and widths in um",
         f"# {'edge':6s}  {'order':>5s}  {'pin':24s}  {'layer':5s}  {'x':>9s}  {'y':>9s}  {'width':>6s}"]
order = {}
for _, _, edge, name, layer, (x, y), width in sorted(rows):
    order[edge] = order.get(edge, 0) + 1
    lines.append(f"{edge:8s}  {order[edge]:5d}  {name:24s}  {layer:5s}  {x:9.3f}  {y:9.3f}  {width:6.3f}")
with open(target, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"views_pins: {len(rows)} pins, " + ", ".join(f"{count} {edge}" for edge, count in order.items()))
