# ----------------------------------------------------------------------------
# views_lef_check.py  LEF abstract read back against the final database
# ----------------------------------------------------------------------------

import sys
import tomllib

import odb
from openroad import Tech

TOP = "mildura_ldec"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
BUMP_LAYER = "M9"

tech_lef, abstract, database, bumps = sys.argv[1:5]
problems = []


def microns(box, dbu):
    return tuple(round(value / dbu, 3) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def inside(point, rect):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

tech = Tech()
tech.readLef(tech_lef)
tech.readLef(abstract)
master = tech.getDB().findMaster(TOP)
if master is None:
    sys.exit(f"views_lef_check: FAIL no macro {TOP} in {abstract}")
lef_dbu = tech.getDB().getTech().getDbUnitsPerMicron()

final = odb.dbDatabase.create()
odb.read_db(final, database)
block = final.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# ----------------------------------------------------------------------------
# Size and signal pins
# ----------------------------------------------------------------------------

die = microns(block.getDieArea(), dbu)
size = (round(master.getWidth() / lef_dbu, 3), round(master.getHeight() / lef_dbu, 3))
if size != (round(die[2] - die[0], 3), round(die[3] - die[1], 3)):
    problems.append(f"SIZE {size} differs from the die {die}")

ports = {bterm.getName(): [(box.getTechLayer().getName(), microns(box, dbu))
                           for pin in bterm.getBPins() for box in pin.getBoxes()]
         for bterm in block.getBTerms() if bterm.getSigType() not in SUPPLIES.values()}
pins = {mterm.getName(): [(box.getTechLayer().getName(), microns(box, lef_dbu))
                          for mpin in mterm.getMPins() for box in mpin.getGeometry()]
        for mterm in master.getMTerms() if mterm.getSigType() not in SUPPLIES.values()}
for name in sorted(set(ports) - set(pins)):
    problems.append(f"port {name} has no pin in the abstract")
for name in sorted(set(pins) - set(ports)):
    problems.append(f"pin {name} is no port of the database")
for name in sorted(set(ports) & set(pins)):
    if sorted(ports[name]) != sorted(pins[name]):
        problems.append(f"pin {name} at {pins[name]}, port at {ports[name]}")

# ----------------------------------------------------------------------------
# Supply pins at the bumps
# ----------------------------------------------------------------------------

with open(bumps, "rb") as handle:
    sources = tomllib.load(handle)["power"]["sources"]
supply_ports = 0
for rail, use in SUPPLIES.items():
    mterm = master.findMTerm(rail)
    if mterm is None or mterm.getSigType() != use:
        problems.append(f"no {use} pin {rail}")
        continue
    rects = [microns(box, lef_dbu) for mpin in mterm.getMPins() for box in mpin.getGeometry()
             if box.getTechLayer().getName() == BUMP_LAYER]
    straps = [microns(box, dbu) for swire in block.findNet(rail).getSWires() for box in swire.getWires()
              if not box.isVia() and box.getTechLayer().getName() == BUMP_LAYER]
    supply_ports += len(mterm.getMPins())
    for layer, x, y in sources[rail]:
        if layer == BUMP_LAYER and not any(inside((x, y), rect) for rect in rects):
            problems.append(f"{rail} bump feed point ({x}, {y}) is on no {BUMP_LAYER} port")
    for rect in rects:
        if not any(inside(rect[:2], strap) and inside(rect[2:], strap) for strap in straps):
            problems.append(f"{rail} port {rect} lies on no {BUMP_LAYER} strap of the database")

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

# Layers that the block's routing, straps and pins use
used = {}
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                used.setdefault(box.getTechLayer().getName(), []).append(microns(box, dbu))
    wire = net.getWire()
    if wire is not None:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                used.setdefault(decoder.getLayer().getName(), [])
for layers in ports.values():
    for layer, rect in layers:
        used.setdefault(layer, []).append(rect)

# Every used layer is blocked over the rows and its own straps
rows = [microns(row.getBBox(), dbu) for row in block.getRows()]
obstructions = [(box.getTechLayer().getName(), microns(box, lef_dbu)) for box in master.getObstructions()]
for layer, shapes in sorted(used.items()):
    span = rows + shapes
    need = (min(r[0] for r in span), min(r[1] for r in span), max(r[2] for r in span), max(r[3] for r in span))
    if not any(name == layer and inside(need[:2], rect) and inside(need[2:], rect) for name, rect in obstructions):
        problems.append(f"no obstruction on {layer} covers {need}")

for problem in problems:
    print(f"views_lef_check: FAIL {problem}")
if problems:
    sys.exit(1)
print(f"views_lef_check: {len(pins)} signal pins match the ports; {supply_ports} supply ports hold every bump; "
      f"obstructions on {', '.join(sorted(used))}")
print(f"views_lef_check: PASS {TOP} {size[0]:.3f} x {size[1]:.3f} um")
