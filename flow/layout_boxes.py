# ----------------------------------------------------------------------------
# layout_boxes.py  Instance and wire boxes of a database, as text
# ----------------------------------------------------------------------------
import sys

import odb

database_file, boxes_file = sys.argv[1], sys.argv[2]
wires = len(sys.argv) > 3 and sys.argv[3] == "--wires"

database = odb.dbDatabase.create()
odb.read_db(database, database_file)
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()

with open(boxes_file, "w") as out:
    die = block.getDieArea()
    out.write(f"die {die.xMin() / unit} {die.yMin() / unit} {die.xMax() / unit} {die.yMax() / unit}\n")

    # Macros, standard cells, and filler or taps apart
    for instance in block.getInsts():
        master = instance.getMaster()
        box = instance.getBBox()
        if master.isBlock():
            kind = "macro"
        elif master.isFiller() or master.getName().startswith("TAPCELL"):
            kind = "fill"
        else:
            kind = "cell"
        out.write(f"{kind} {box.xMin() / unit} {box.yMin() / unit} {box.xMax() / unit} {box.yMax() / unit}\n")

    # Signal wires by segment
    if wires:
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
                continue
            decoder = odb.dbWireShapeItr()
            decoder.begin(net.getWire())
            shape = odb.dbShape()
            while decoder.next(shape):
                if shape.isVia():
                    continue
                out.write(f"wire {shape.xMin() / unit} {shape.yMin() / unit} {shape.xMax() / unit} {shape.yMax() / unit}\n")
