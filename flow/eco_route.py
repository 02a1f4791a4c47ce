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

The router keeps its spacing from held (special) wiring but not every rule:
it missed the M2/M3 convex-corner rule against it.  So each routing pass is
followed by the router's own checker, run on the pass's database in a
session of its own, with the held nets as ordinary wires again; each of its
markers that names a net routed by the ECO is a conflict, and the next pass
routes that net again (see the check below).

Each routing pass and each check is an OpenROAD session of its own (run
with --pass K or --check K), since the router reads the database only at
its first call in a session.  Pass 1 starts from place.odb and routes the
changed nets; a later pass starts from the database of the one before and
routes only the nets of the conflicts that the check found.  The check that
finds no conflict writes route.odb.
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
parser.add_argument("--check", dest="check_number", type=int)
args = parser.parse_args()

ECO_DIR = os.path.abspath(args.eco_dir)
ROOT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MAX_PASSES = 12


def pass_file(number, suffix):
    return os.path.join(ECO_DIR, f"route_pass{number}.{suffix}")


# ----------------------------------------------------------------------------
# Driver: a session for each pass and for each check
# ----------------------------------------------------------------------------


def session(kind, number):
    sys.stdout.flush()
    status = subprocess.call(["openroad", "-python", "-no_splash", "-threads", str(args.threads), "-exit",
                              os.path.abspath(__file__), "--threads", str(args.threads),
                              f"--{kind}", str(number), ECO_DIR])
    if status != 0:
        sys.exit(f"eco_route: {kind} {number} stopped with status {status}")


if args.pass_number is None and args.check_number is None:
    for name in ("route_set.txt", "route_all.txt", "route_grown.json", "route_nets.txt", "route.odb"):
        if os.path.exists(os.path.join(ECO_DIR, name)):
            os.remove(os.path.join(ECO_DIR, name))
    for number in range(1, MAX_PASSES + 1):
        result = pass_file(number, "json")
        if os.path.exists(result):
            os.remove(result)
        session("pass", number)
        session("check", number)
        with open(result) as handle:
            conflicts = json.load(handle)["conflicts"]
        if conflicts == 0:
            for old in range(1, number + 1):
                if os.path.exists(pass_file(old, "odb")):
                    os.remove(pass_file(old, "odb"))
            print(f"eco_route: done after {number} passes")
            sys.exit(0)
    sys.exit(f"eco_route: the router's checker still finds conflicts after {MAX_PASSES} passes")

# ----------------------------------------------------------------------------
# One session: a routing pass or a check
# ----------------------------------------------------------------------------

import odb  # noqa: E402  (only a session runs inside OpenROAD)
from openroad import Design, Tech  # noqa: E402

PASS = args.pass_number
CHECK = args.check_number
if CHECK is not None:
    SOURCE = pass_file(CHECK, "odb")
elif PASS == 1:
    SOURCE = os.path.join(ECO_DIR, "place.odb")
else:
    SOURCE = pass_file(PASS - 1, "odb")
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
if CHECK is None:
    design.evalTclString(f"load_corners {SOURCE} {{slow fast}}")
else:
    design.evalTclString(f"read_db {SOURCE}")
block = design.getBlock()
tech_db = block.getDataBase().getTech()


def state_file(number):
    return pass_file(number, "state.json")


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


def is_clock(net):
    return net.getSigType() == "CLOCK" or net.getNonDefaultRule() is not None


# ----------------------------------------------------------------------------
# Held shapes grown on M2 and M3
# ----------------------------------------------------------------------------

# The miss seen was the convex-corner rule of M2 and M3 (20 nm, against a
# minimum spacing of 18 nm): a new via enclosure 18 nm to the side of a held
# one and 2 nm past its end routed clean and broke it.  Where a net is
# routed again next to held shapes, those shapes are held grown by the
# difference (2 nm), so that the router's own spacing keeps it 20 nm from
# them in both directions.  Clock nets are never routed, since their release
# guides do not reach their pins; a clock shape in conflict is held grown.
CORNER_SPACING = {"M2": 20, "M3": 20}
MIN_SPACING = {"M2": 18, "M3": 18}
GRID = 1000


def layer_rects(entry):
    """(layer, rect) of a shape on the grown layers; vias give their boxes."""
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


def grid_cells(rect, reach):
    for gx in range((rect[0] - reach) // GRID, (rect[2] + reach) // GRID + 1):
        for gy in range((rect[1] - reach) // GRID, (rect[3] + reach) // GRID + 1):
            yield gx, gy


def guide_list(net):
    return [(guide.getLayer(), guide.getBox(), guide.getViaLayer(), guide.isCongested(),
             guide.isJumper(), guide.isConnectedToTerm()) for guide in net.getGuides()]


def set_guides(net, guides):
    net.clearGuides()
    for layer, box, via_layer, congested, jumper, to_term in guides:
        guide = odb.dbGuide.create(net, layer, via_layer, box, congested)
        guide.setIsJumper(jumper)
        guide.setIsConnectedToTerm(to_term)


def read_grown():
    with open(GROWN) as handle:
        return {name: [(layer, tuple(rect)) for layer, rect in items] for name, items in json.load(handle).items()}


def write_grown(grown):
    with open(GROWN, "w") as handle:
        json.dump({name: [[layer, list(rect)] for layer, rect in items] for name, items in sorted(grown.items())},
                  handle, indent=1)


# ----------------------------------------------------------------------------
# Check: the router's checker on the pass's database
# ----------------------------------------------------------------------------

# The checker writes one marker a violation:
#   violation type: Corner Spacing
#       srcs: net:_07176_ net:net4630
#       bbox = ( 60.64, 5.03 ) - ( 60.66, 5.05 ) on Layer M3
# Any other line stops the check, so that no marker is lost unread.
MARKER_NET = re.compile(r"\bnet:(\S+)")
MARKER_BOX = re.compile(r"^bbox = \( *(-?[\d.]+), *(-?[\d.]+) *\) - \( *(-?[\d.]+), *(-?[\d.]+) *\) on Layer (\S+)$")
MARKER_FIELDS = ("violation type:", "srcs:", "bbox", "comment:", "aggressors:", "victims:")
# Markers are looked for this far around the wires that the ECO routed (nm)
CHECK_MARGIN = 2000


def read_markers(path):
    markers = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("violation type:"):
                markers.append({"rule": text.split(":", 1)[1].strip(), "nets": [], "box": None, "layer": None})
            elif not markers or not text.startswith(MARKER_FIELDS):
                sys.exit(f"eco_route: {path} line {number} not understood: {text}")
            elif text.startswith("srcs:"):
                markers[-1]["nets"] = MARKER_NET.findall(text)
            elif text.startswith("bbox"):
                match = MARKER_BOX.match(text)
                if match is None:
                    sys.exit(f"eco_route: {path} line {number} not understood: {text}")
                unit = block.getDbUnitsPerMicron()
                markers[-1]["box"] = tuple(round(float(value) * unit) for value in match.groups()[:4])
                markers[-1]["layer"] = match.group(5)
    for marker in markers:
        if marker["box"] is None:
            sys.exit(f"eco_route: {path}: a marker ({marker['rule']}) without a box")
    return markers


def touches(rect, box):
    return rect[0] <= box[2] + 1 and box[0] <= rect[2] + 1 and rect[1] <= box[3] + 1 and box[1] <= rect[3] + 1


def run_check():
    with open(state_file(CHECK)) as handle:
        state = json.load(handle)
    routed_now = set(state["routed"])
    routed_all = set(state["routed_all"])
    zone_grown = {name: {(layer, tuple(rect)) for layer, rect in items} for name, items in state["zone_grown"].items()}
    grown = read_grown() if CHECK > 1 else {}

    # One box around every wire that the ECO routed
    rects = []
    for name in sorted(routed_all):
        wire = block.findNet(name).getWire()
        if wire is None:
            sys.exit(f"eco_route: check {CHECK}: net {name} has no wire")
        rects.extend(entry[4] for entry in wire_shapes(wire))
    x1, y1 = min(rect[0] for rect in rects), min(rect[1] for rect in rects)
    x2, y2 = max(rect[2] for rect in rects), max(rect[3] for rect in rects)
    die = block.getDieArea()
    box = (max(die.xMin(), x1 - CHECK_MARGIN), max(die.yMin(), y1 - CHECK_MARGIN),
           min(die.xMax(), x2 + CHECK_MARGIN), min(die.yMax(), y2 + CHECK_MARGIN))
    report = pass_file(CHECK, "check.rpt")
    if os.path.exists(report):
        os.remove(report)
    status = design.evalTclString(
        f"catch {{drt::check_drc -box {{{' '.join(str(value) for value in box)}}} -output_file {report}}} eco_message")
    if status != "0":
        sys.exit(f"eco_route: check {CHECK}: the router's checker stopped: {design.evalTclString('set eco_message')}")
    if not os.path.exists(report):
        sys.exit(f"eco_route: check {CHECK}: the router's checker wrote no {report}")
    markers = read_markers(report)
    unit = block.getDbUnitsPerMicron()
    print(f"eco_route: check {CHECK}: {len(markers)} markers in "
          f"({box[0] / unit:.3f} {box[1] / unit:.3f}) - ({box[2] / unit:.3f} {box[3] / unit:.3f}) um")

    # A marker that names a net the ECO routed is a conflict: that net is
    # routed in the next pass.  From pass 2 on, a held signal net whose shape
    # at the marker was not held grown in this pass (one beside a pin of the
    # nets routed) is routed too, so that the router judges the pair; a held
    # clock net gets a grown copy of its shapes at the marker instead.  A
    # marker that names no net of the ECO is the release's or the checker's
    # own and is listed only.
    next_routed = set()
    conflicts = 0
    for marker in markers:
        names = marker["nets"]
        layer = marker["layer"]
        where = f"{marker['box'][0] / unit:.3f} {marker['box'][1] / unit:.3f} um on {layer}"
        ours = [name for name in names if name in routed_all]
        if not ours:
            print(f"eco_route: check {CHECK}: marker {marker['rule']} {' '.join(names)} at {where} "
                  "names no net that the ECO routed, left")
            continue
        conflicts += 1
        next_routed.update(ours)
        for other in names:
            net = block.findNet(other)
            if other in routed_all or net is None or net.isSpecial() or net.getWire() is None:
                continue
            near = [rect for entry in wire_shapes(net.getWire()) for shape_layer, rect in layer_rects(entry)
                    if shape_layer == layer and touches(rect, marker["box"])]
            if is_clock(net):
                for rect in near:
                    if (layer, rect) not in grown.get(other, []):
                        grown.setdefault(other, []).append((layer, rect))
                action = f"{len(near)} clock shapes grown"
            elif CHECK > 1 and (not near or any((layer, rect) not in zone_grown.get(other, set()) for rect in near)):
                next_routed.add(other)
                action = "both routed next"
            else:
                action = "routed net routed next"
            print(f"eco_route: check {CHECK}: conflict {marker['rule']} {' '.join(ours)} and {other} at {where}, "
                  f"{action}")
        if all(name in routed_all for name in names):
            print(f"eco_route: check {CHECK}: conflict {marker['rule']} {' '.join(names)} at {where}, routed next")
    print(f"eco_route: check {CHECK}: {conflicts} conflicts, {len(next_routed)} nets to route next")
    write_grown(grown)
    with open(ROUTE_SET, "w") as handle:
        handle.write("".join(f"{name}\n" for name in sorted(next_routed)))
    if conflicts == 0:
        held = sum(1 for net in block.getNets()
                   if not net.isSpecial() and net.getWire() is not None and net.getName() not in routed_all)
        with open(os.path.join(ECO_DIR, "route_nets.txt"), "w") as handle:
            handle.write(f"routed {len(routed_all)}\n")
            for name in sorted(routed_all):
                handle.write(f"  {name}\n")
            handle.write(f"held {held}\n")
            handle.write(f"grown {sum(len(items) for items in grown.values())}\n")
            handle.write(f"passes {CHECK}\n")
        design.evalTclString(f"check_antennas -report_file {ECO_DIR}/antenna.rpt")
        design.writeDb(os.path.join(ECO_DIR, "route.odb"))
    with open(pass_file(CHECK, "json"), "w") as handle:
        json.dump({"pass": CHECK, "routed": len(routed_now), "markers": len(markers), "conflicts": conflicts}, handle)


# ----------------------------------------------------------------------------
# Pass: route the nets of the ECO with every other wire held
# ----------------------------------------------------------------------------


def hold(names, release_shapes, grown, zone_grown):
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


def release(held, all_guides):
    """Give each held net its own wire and guides back."""
    for net, wire in held:
        net.destroySWires()
        net.clearSpecial()
        wire.attach(net)
        set_guides(net, all_guides[net.getName()])


def run_pass():
    # The router drops the guides of the nets that it routes, and a later
    # pass needs them again, so every net's guides are kept from the start
    all_guides = {net.getName(): guide_list(net) for net in block.getNets() if not net.isSpecial()}

    # Pass 1 takes the changed nets and the nets beside new cells; a later
    # pass the nets that the check before it named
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
            if not is_clock(net) and any(overlaps(entry[4], new_boxes) for entry in wire_shapes(wire)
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
        grown = read_grown()
    routed_set = set(routed)

    # The shapes of every other routed net: the release wire, or the wire
    # that an earlier pass gave it
    release_shapes = {}
    for net in sorted(block.getNets(), key=lambda item: item.getName()):
        wire = net.getWire()
        if net.isSpecial() or wire is None or net.getName() in routed_set:
            continue
        shapes = wire_shapes(wire)
        if not shapes:
            sys.exit(f"eco_route: wire of {net.getName()} gives no shapes")
        release_shapes[net.getName()] = shapes

    for name in routed:
        net = block.findNet(name)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        if not all_guides[name]:
            sys.exit(f"eco_route: net {name} has no global route guides")
    held_names = sorted(release_shapes)

    # From pass 2 on, every held M2/M3 shape inside the guides of the nets
    # routed is held grown, so that no new corner conflict can arise along
    # them; shapes near those nets' pins stay as they are, since a grown
    # shape there can meet a fixed pin access and leave a violation that the
    # router cannot mend
    pin_keep = 100
    zone_grown = {}
    if PASS > 1:
        guide_boxes = []
        keep_boxes = []
        for name in routed:
            for _, box, _, _, _, _ in all_guides[name]:
                guide_boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            for iterm in block.findNet(name).getITerms():
                box = iterm.getBBox()
                keep_boxes.append((box.xMin() - pin_keep, box.yMin() - pin_keep,
                                   box.xMax() + pin_keep, box.yMax() + pin_keep))
        guide_grid = {}
        for box in guide_boxes:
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
    held = hold(held_names, release_shapes, grown, zone_grown)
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
    release(held, all_guides)

    missing = [name for name in routed if block.findNet(name).getWire() is None]
    if missing:
        sys.exit(f"eco_route: {len(missing)} nets left without a wire, first {missing[0]}")
    if violations > 0:
        sys.exit(f"eco: detailed route left {violations} violations, see {ECO_DIR}/route_drc.rpt")
    for name in routed:
        set_guides(block.findNet(name), all_guides[name])

    routed_all = sorted(routed_before | routed_set)
    with open(ROUTED_ALL, "w") as handle:
        handle.write("".join(f"{name}\n" for name in routed_all))
    with open(state_file(PASS), "w") as handle:
        json.dump({"pass": PASS, "violations": violations, "routed": sorted(routed), "routed_all": routed_all,
                   "zone_grown": {name: [[layer, list(rect)] for layer, rect in items]
                                  for name, items in sorted(zone_grown.items())}}, handle, indent=1)
    design.writeDb(pass_file(PASS, "odb"))


if CHECK is not None:
    run_check()
else:
    run_pass()
