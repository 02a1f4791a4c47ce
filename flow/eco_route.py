"""Detailed routing of the nets that the ECO changed, with every other wire held.

Usage: python3 eco_route.py --threads N ECO_DIR

The router reworks any region where it finds a violation, and it may move
the wires of nets that the ECO never touched.  So every routed signal net
that stays as it was is held: its wire shapes are copied to special wiring,
which the router reads as fixed, and its own wire is detached from it.  The
router then routes only the nets that the ECO changed, from their global
route guides.  Afterwards the special copies are removed and each held net
gets its own wire back, so its routing is the release routing bit for bit.

A held net whose wire lies on or next to a new cell on the lower layers
would block that cell's pins, so such a net is routed again too, unless it
is a clock net: the clock tree keeps its wires.  Guides of held nets are set
aside while the router runs (it reads the guides of special nets too, and
stops on them) and restored after.

Each routing pass is an OpenROAD session of its own (run with --pass K),
since the router reads the database only at its first call in a session.
Pass 1 starts from place.odb and routes the changed nets; a later pass
starts from the database of the one before and routes only the nets of
the corner conflicts (below) that it left.  The pass that leaves no
conflict writes route.odb.
"""

import argparse
import json
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("eco_dir")
parser.add_argument("--threads", type=int, default=8)
parser.add_argument("--pass", dest="pass_number", type=int)
args = parser.parse_args()

ECO_DIR = os.path.abspath(args.eco_dir)
ROOT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MAX_PASSES = 12


def pass_file(number, suffix):
    return os.path.join(ECO_DIR, f"route_pass{number}.{suffix}")


# ----------------------------------------------------------------------------
# Driver: one session a pass
# ----------------------------------------------------------------------------

if args.pass_number is None:
    for number in range(1, MAX_PASSES + 1):
        result = pass_file(number, "json")
        if os.path.exists(result):
            os.remove(result)
        sys.stdout.flush()
        status = subprocess.call(["openroad", "-python", "-no_splash", "-threads", str(args.threads), "-exit",
                                  os.path.abspath(__file__), "--threads", str(args.threads),
                                  "--pass", str(number), ECO_DIR])
        if status != 0:
            sys.exit(f"eco_route: pass {number} stopped with status {status}")
        with open(result) as handle:
            conflicts = json.load(handle)["corner_conflicts"]
        if conflicts == 0:
            for old in range(1, number + 1):
                if os.path.exists(pass_file(old, "odb")):
                    os.remove(pass_file(old, "odb"))
            print(f"eco_route: done after {number} passes")
            sys.exit(0)
    sys.exit(f"eco_route: corner spacing to held wires not met after {MAX_PASSES} passes")

# ----------------------------------------------------------------------------
# One pass
# ----------------------------------------------------------------------------

import odb  # noqa: E402  (only a pass runs inside OpenROAD)
from openroad import Design, Tech  # noqa: E402

PASS = args.pass_number
SOURCE = os.path.join(ECO_DIR, "place.odb") if PASS == 1 else pass_file(PASS - 1, "odb")
ROUTE_SET = os.path.join(ECO_DIR, "route_set.txt")
ROUTED_ALL = os.path.join(ECO_DIR, "route_all.txt")
GROWN = os.path.join(ECO_DIR, "route_grown.json")

# New cells start with this prefix (flow/eco_place.tcl)
NEW_CELL = re.compile(r"^eco_cell_\d+$")

# Layers on which a held wire can block the pins of a new cell, and the
# distance around the cell within which it does, in database units (nm)
PIN_LAYERS = {"M1", "V1", "M2", "V2", "M3"}
PIN_MARGIN = 100

tech = Tech()
design = Design(tech)
design.evalTclString(f"source {ROOT_DIR}/flow/backend.tcl")
design.evalTclString(f"load_corners {SOURCE} {{slow fast}}")
block = design.getBlock()

# ----------------------------------------------------------------------------
# Nets to route
# ----------------------------------------------------------------------------


def changed_nets(path):
    """Names under 'rerouted N' in the ECO's change list."""
    names = []
    section = None
    with open(path) as handle:
        for line in handle:
            if not line.startswith(" "):
                section = line.split()[0]
                count = int(line.split()[1])
                continue
            if section == "rerouted":
                names.append(line.split()[0])
    if len(names) != count:
        sys.exit(f"eco_route: {path} lists {len(names)} rerouted nets, header says {count}")
    return names


def wire_shapes(wire):
    """(shape, point) of every segment and via of a wire, in path order."""
    shapes = []
    itr = odb.dbWirePathItr()
    itr.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while itr.getNextPath(path):
        while itr.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                box = shape.getBox()
                shapes.append(("via", via, path_shape.point.x(), path_shape.point.y(),
                               (box.xMin(), box.yMin(), box.xMax(), box.yMax()), shape))
            else:
                shapes.append(("segment", shape.getTechLayer(), shape.xMin(), shape.yMin(),
                               (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), shape))
    return shapes


def shape_layers(entry):
    if entry[0] == "segment":
        return {entry[1].getName()}
    via = entry[1]
    layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
    for box in via.getBoxes():
        if box.getTechLayer() is not None:
            layers.add(box.getTechLayer().getName())
    return layers


def overlaps(rect, boxes):
    x1, y1, x2, y2 = rect
    return any(x1 < bx2 and bx1 < x2 and y1 < by2 and by1 < y2 for bx1, by1, bx2, by2 in boxes)


# ----------------------------------------------------------------------------
# Corner spacing against held wires
# ----------------------------------------------------------------------------

# The router keeps its spacing from held (special) wires but does not apply
# the convex-corner rule of M2 and M3 to them: a new via enclosure 18 nm to
# the side of a held one and 2 nm past its end routed clean and broke the
# 20 nm corner-to-corner spacing.  The rule of M4 to M7 (40 nm, CORNERONLY)
# was not seen missed.  After each routing pass, every held shape diagonal
# to a new shape on M2 or M3 and nearer than that rule is a conflict, and
# the next pass routes the new net of each conflict again, holding the
# shapes along its guides grown by the difference between the corner rule
# and the minimum spacing (2 nm), so that the router's own spacing keeps it
# 20 nm from them (see the routing passes below).  Clock nets are never
# routed, since their release guides do not reach their pins.
CORNER_SPACING = {"M2": 20, "M3": 20}
MIN_SPACING = {"M2": 18, "M3": 18}
CORNER_GRID = 1000


def layer_rects(entry):
    """(layer, rect) of a shape on the corner-rule layers; vias give their boxes."""
    if entry[0] == "segment":
        name = entry[1].getName()
        return [(name, entry[4])] if name in CORNER_SPACING else []
    rects = []
    for box in entry[1].getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getName() in CORNER_SPACING:
            rects.append((layer.getName(), (box.xMin() + entry[2], box.yMin() + entry[3],
                                            box.xMax() + entry[2], box.yMax() + entry[3])))
    return rects


def corner_conflict(a, b, spacing):
    dx = max(b[0] - a[2], a[0] - b[2])
    dy = max(b[1] - a[3], a[1] - b[3])
    return dx > 0 and dy > 0 and dx * dx + dy * dy < spacing * spacing


def grid_cells(rect, reach):
    for gx in range((rect[0] - reach) // CORNER_GRID, (rect[2] + reach) // CORNER_GRID + 1):
        for gy in range((rect[1] - reach) // CORNER_GRID, (rect[3] + reach) // CORNER_GRID + 1):
            yield gx, gy


def corner_conflicts(routed_names, held_rects):
    """Held nets with a shape too near a corner of a new shape: {held: (new, layer, x, y)}."""
    grid = {}
    for name in routed_names:
        for entry in wire_shapes(block.findNet(name).getWire()):
            for layer, rect in layer_rects(entry):
                for cell in grid_cells(rect, 0):
                    grid.setdefault((layer, cell), []).append((name, rect))
    found = {}
    for held_name, rects in held_rects.items():
        for layer, rect in rects:
            spacing = CORNER_SPACING[layer]
            hits = {new_name for cell in grid_cells(rect, spacing) for new_name, new_rect in grid.get((layer, cell), ())
                    if corner_conflict(rect, new_rect, spacing)}
            for new_name in sorted(hits):
                found.setdefault(held_name, []).append((new_name, layer, rect))
    return found


def guide_list(net):
    return [(guide.getLayer(), guide.getBox(), guide.getViaLayer(), guide.isCongested(),
             guide.isJumper(), guide.isConnectedToTerm()) for guide in net.getGuides()]


def set_guides(net, guides):
    net.clearGuides()
    for layer, box, via_layer, congested, jumper, to_term in guides:
        guide = odb.dbGuide.create(net, layer, via_layer, box, congested)
        guide.setIsJumper(jumper)
        guide.setIsConnectedToTerm(to_term)


# The router drops the guides of the nets that it routes, and a later pass
# needs them again, so every net's guides are kept from the start
all_guides = {net.getName(): guide_list(net) for net in block.getNets() if not net.isSpecial()}


def hold(names):
    """Copy each named net's wire to special wiring and set the wire aside."""
    held = []
    for name in names:
        net = block.findNet(name)
        wire = net.getWire()
        swire = odb.dbSWire_create(net, "ROUTED")
        for entry in release_shapes[name]:
            if entry[0] == "via":
                odb.dbSBox_create(swire, entry[1], entry[2], entry[3], "NONE")
            else:
                x1, y1, x2, y2 = entry[4]
                odb.dbSBox_create(swire, entry[1], x1, y1, x2, y2, "NONE")
        for layer, (x1, y1, x2, y2) in grown.get(name, []) + zone_grown.get(name, []):
            grow = CORNER_SPACING[layer] - MIN_SPACING[layer]
            odb.dbSBox_create(swire, tech_db.findLayer(layer), x1 - grow, y1 - grow, x2 + grow, y2 + grow, "NONE")
        net.clearGuides()
        wire.detach()
        net.setSpecial()
        held.append((net, wire))
    return held


def release(held):
    """Give each held net its own wire and guides back."""
    for net, wire in held:
        net.destroySWires()
        net.clearSpecial()
        wire.attach(net)
        set_guides(net, all_guides[net.getName()])


# ----------------------------------------------------------------------------
# Nets routed and nets held
# ----------------------------------------------------------------------------

# Pass 1 takes the changed nets and the nets beside new cells; a later pass
# routes the same set again
if PASS == 1:
    rerouted = changed_nets(os.path.join(ECO_DIR, "eco_changes.txt"))
    for name in rerouted:
        net = block.findNet(name)
        if net is None:
            sys.exit(f"eco_route: no net {name}")
        if net.getWire() is not None:
            sys.exit(f"eco_route: changed net {name} still has a wire")

    new_boxes = []
    for inst in block.getInsts():
        if NEW_CELL.match(inst.getName()):
            box = inst.getBBox()
            new_boxes.append((box.xMin() - PIN_MARGIN, box.yMin() - PIN_MARGIN,
                              box.xMax() + PIN_MARGIN, box.yMax() + PIN_MARGIN))
    if not new_boxes:
        sys.exit("eco_route: no new cell in the database")

    cleared = []
    for net in sorted(block.getNets(), key=lambda item: item.getName()):
        wire = net.getWire()
        if net.isSpecial() or wire is None:
            continue
        clock = net.getSigType() == "CLOCK" or net.getNonDefaultRule() is not None
        if not clock and any(overlaps(entry[4], new_boxes) for entry in wire_shapes(wire)
                             if shape_layers(entry) & PIN_LAYERS):
            cleared.append(net.getName())
    print(f"eco_route: {len(rerouted)} changed nets, {len(cleared)} nets cleared beside new cells")
    for name in cleared:
        print(f"eco_route: cleared {name}")
    routed = sorted(set(rerouted) | set(cleared))
    routed_before = set()
    grown = {}
else:
    with open(ROUTE_SET) as handle:
        routed = handle.read().split()
    with open(ROUTED_ALL) as handle:
        routed_before = set(handle.read().split())
    with open(GROWN) as handle:
        grown = {name: [(layer, tuple(rect)) for layer, rect in items] for name, items in json.load(handle).items()}
routed_set = set(routed)

# The shapes of every other routed net: the release wire, or the wire that
# an earlier pass gave it
release_shapes = {}
for net in sorted(block.getNets(), key=lambda item: item.getName()):
    wire = net.getWire()
    if net.isSpecial() or wire is None or net.getName() in routed_set:
        continue
    shapes = wire_shapes(wire)
    if not shapes:
        sys.exit(f"eco_route: wire of {net.getName()} gives no shapes")
    release_shapes[net.getName()] = shapes

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

tech_db = block.getDataBase().getTech()
for name in routed:
    net = block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    if not all_guides[name]:
        sys.exit(f"eco_route: net {name} has no global route guides")
held_names = sorted(release_shapes)

# From pass 2 on, every held M2/M3 shape inside the guides of the nets routed
# is held grown, so that no new corner conflict can arise along them; shapes
# near those nets' pins stay as they are, since a grown shape there can meet
# a fixed pin access and leave a violation that the router cannot mend
PIN_KEEP = 100
zone_grown = {}
if PASS > 1:
    guide_boxes = []
    keep_boxes = []
    for name in routed:
        for _, box, _, _, _, _ in all_guides[name]:
            guide_boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        for iterm in block.findNet(name).getITerms():
            box = iterm.getBBox()
            keep_boxes.append((box.xMin() - PIN_KEEP, box.yMin() - PIN_KEEP, box.xMax() + PIN_KEEP, box.yMax() + PIN_KEEP))
    guide_grid = {}
    for index, box in enumerate(guide_boxes):
        for cell in grid_cells(box, 0):
            guide_grid.setdefault(cell, []).append(box)
    for name in held_names:
        for entry in release_shapes[name]:
            for layer, rect in layer_rects(entry):
                near = {box for cell in grid_cells(rect, 0) for box in guide_grid.get(cell, ())}
                if near and overlaps(rect, near) and not overlaps(rect, keep_boxes):
                    zone_grown.setdefault(name, []).append((layer, rect))
print(f"eco_route: pass {PASS}: {sum(len(items) for items in zone_grown.values())} held shapes grown "
      "inside the guides of the nets routed")
held = hold(held_names)
print(f"eco_route: pass {PASS}: {len(routed)} nets routed, {len(held)} held, "
      f"{sum(len(items) for items in grown.values())} clock shapes grown")

# The release routing left preferred access points on every pin, and the
# router stops (signal 11) writing its own over them on held nets' pins;
# it writes new ones for the pins that it reaches
for inst in block.getInsts():
    for iterm in inst.getITerms():
        iterm.clearPrefAccessPoints()

status = design.evalTclString(
    f"catch {{detailed_route -output_drc {ECO_DIR}/route_drc.rpt -droute_end_iter 64 -verbose 1}} eco_message"
)
if status != "0":
    sys.exit(f"eco: detailed route stopped in pass {PASS}: {design.evalTclString('set eco_message')}")
violations = int(design.evalTclString("detailed_route_num_drvs"))
print(f"eco: pass {PASS}: {violations} violations after detailed route")
release(held)

missing = [name for name in routed if block.findNet(name).getWire() is None]
if missing:
    sys.exit(f"eco_route: {len(missing)} nets left without a wire, first {missing[0]}")
if violations > 0:
    sys.exit(f"eco: detailed route left {violations} violations, see {ECO_DIR}/route_drc.rpt")
for name in routed:
    set_guides(block.findNet(name), all_guides[name])

# ----------------------------------------------------------------------------
# Corner check and the next pass
# ----------------------------------------------------------------------------

held_rects = {}
for name in held_names:
    rects = [item for entry in release_shapes[name] for item in layer_rects(entry)]
    if rects:
        held_rects[name] = rects
conflicts = corner_conflicts(routed, held_rects)
count = sum(len(items) for items in conflicts.values())
print(f"eco_route: pass {PASS}: {count} held shapes of {len(conflicts)} nets within the M2/M3 "
      "corner spacing of new shapes")
# The next pass routes only the new net of each conflict, and holds every
# other wire, those of this pass included, with the held shapes along its
# guides grown.  A conflict at a held shape that was not grown in this pass
# (pass 2 on: one beside a pin of the nets routed) routes the held signal
# net too, so that the router judges the pair; a held clock net is never
# routed and gets a grown copy of its shape in conflict instead.
next_routed = set()
for held_name, items in sorted(conflicts.items()):
    held_net = block.findNet(held_name)
    clock = held_net.getSigType() == "CLOCK" or held_net.getNonDefaultRule() is not None
    for new_name, layer, rect in items:
        pair = PASS > 1 and not clock and (layer, rect) not in zone_grown.get(held_name, [])
        action = "grown" if clock else ("both routed next" if pair else "new net routed next")
        print(f"eco_route: corner {layer} {held_name} and {new_name} near "
              f"{rect[0] / 1000:.3f} {rect[1] / 1000:.3f} um, {action}")
        next_routed.add(new_name)
        if clock and (layer, rect) not in grown.get(held_name, []):
            grown.setdefault(held_name, []).append((layer, rect))
        if pair:
            next_routed.add(held_name)
routed_all = sorted(routed_before | routed_set)
with open(GROWN, "w") as handle:
    json.dump({name: [[layer, list(rect)] for layer, rect in items] for name, items in sorted(grown.items())},
              handle, indent=1)
with open(ROUTE_SET, "w") as handle:
    handle.write("".join(f"{name}\n" for name in sorted(next_routed)))
with open(ROUTED_ALL, "w") as handle:
    handle.write("".join(f"{name}\n" for name in routed_all))

if count:
    design.writeDb(pass_file(PASS, "odb"))
else:
    with open(os.path.join(ECO_DIR, "route_nets.txt"), "w") as handle:
        handle.write(f"routed {len(routed_all)}\n")
        for name in routed_all:
            handle.write(f"  {name}\n")
        handle.write(f"held {len(release_shapes) - len(set(release_shapes) & set(routed_all))}\n")
        handle.write(f"grown {sum(len(items) for items in grown.values())}\n")
    design.evalTclString(f"check_antennas -report_file {ECO_DIR}/antenna.rpt")
    design.writeDb(os.path.join(ECO_DIR, "route.odb"))
with open(pass_file(PASS, "json"), "w") as handle:
    json.dump({"pass": PASS, "violations": violations, "corner_conflicts": count}, handle)
