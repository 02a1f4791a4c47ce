# ----------------------------------------------------------------------------
# layout_boxes.py  Instance and wire boxes of a database, as text
# ----------------------------------------------------------------------------
import sys

import odb

database_file, boxes_file = sys.argv[1], sys.argv[2]
wires = "--wires" in sys.argv[3:]
highlight = [argument.split("=", 1)[1] for argument in sys.argv[3:] if argument.startswith("--highlight=")]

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
        elif any(instance.getName().startswith(prefix) for prefix in highlight):
            kind = "marked"
        elif master.isFiller() or master.getName().startswith("TAPCELL"):
            kind = "fill"
        else:
            kind = "cell"
        # Marked cells are drawn 1.5 um larger on each side, to show at the picture's scale
        grow = 1.5 if kind == "marked" else 0.0
        out.write(f"{kind} {box.xMin() / unit - grow} {box.yMin() / unit - grow} "
                  f"{box.xMax() / unit + grow} {box.yMax() / unit + grow}\n")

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
