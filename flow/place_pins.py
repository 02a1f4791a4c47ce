# ----------------------------------------------------------------------------
# place_pins.py  Port placement by interface and bit index
# ----------------------------------------------------------------------------

import re
import sys

import odb
from openroad import Design, Tech

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Ports by edge, in order along the edge (south to north, west to east).
# Buses run by bit index. clk sits alone at the middle of the south edge.
WEST = ["llr_in_valid", "llr_in_sof", "llr_in_data"]
EAST = ["llr_out_valid", "llr_out_sof", "llr_out_empty", "llr_out_data"]
SOUTH_WEST = ["ring_clk", "ring_rst_n", "ring_in_valid", "ring_in_data", "ring_out_valid", "ring_out_data", "rst_n"]
SOUTH_MIDDLE = ["clk"]
SOUTH_EAST = ["scan_en", "test_mode", "scan_in", "scan_out", "trst_n", "tck", "tap_tms", "tap_tdi", "tap_tdo"]

# LLR pins spread over the band above the south strip, beside the logic
SOUTH_STRIP = 14.0
EDGE_MARGIN = 2.0
CLOCK_GAP = 2.0

# Pins are minimum-width shapes on a routing track, long enough for the
# layer's minimum area
PIN_LENGTH = 0.240
TRACKS = {"M4": (0.012, 0.048, 0.024), "M5": (0.012, 0.048, 0.024)}


def bit_key(name):
    match = re.match(r"^(.*?)(?:\[(\d+)\])?$", name)
    return match.group(1), int(match.group(2) or 0)


def ordered(block, groups):
    """Port names of the groups, each group by bit index."""
    names = []
    for group in groups:
        members = [bterm.getName() for bterm in block.getBTerms() if bit_key(bterm.getName())[0] == group]
        if not members:
            raise SystemExit(f"place_pins: no port {group}")
        names += sorted(members, key=lambda name: bit_key(name)[1])
    return names


def on_track(value, layer):
    offset, pitch, _ = TRACKS[layer]
    return offset + round((value - offset) / pitch) * pitch


def spread(names, start, end, layer):
    """Track positions for the names, evenly between start and end."""
    if len(names) == 1:
        return {names[0]: on_track((start + end) / 2, layer)}
    step = (end - start) / (len(names) - 1)
    positions = {name: on_track(start + index * step, layer) for index, name in enumerate(names)}
    if len(set(positions.values())) != len(positions):
        raise SystemExit(f"place_pins: {len(names)} pins do not fit between {start:.2f} and {end:.2f} um on {layer}")
    return positions


# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

source, target = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
layers = {name: block.getTech().findLayer(name) for name in TRACKS}

die = block.getDieArea()
width, height = die.xMax() / dbu, die.yMax() / dbu
core = block.getCoreArea()
core_x0, core_y0 = core.xMin() / dbu, core.yMin() / dbu
core_x1, core_y1 = core.xMax() / dbu, core.yMax() / dbu


def place(name, layer, edge, position):
    """A pin shape on the edge, centred on the track at position."""
    bterm = block.findBTerm(name)
    half = TRACKS[layer][2] / 2
    if edge == "west":
        box = (0.0, position - half, PIN_LENGTH, position + half)
    elif edge == "east":
        box = (width - PIN_LENGTH, position - half, width, position + half)
    else:
        box = (position - half, 0.0, position + half, PIN_LENGTH)
    for pin in list(bterm.getBPins()):
        odb.dbBPin_destroy(pin)
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layers[layer], *(int(round(value * dbu)) for value in box))
    pin.setPlacementStatus("FIRM")


# ----------------------------------------------------------------------------
# Place
# ----------------------------------------------------------------------------

band_start = core_y0 + SOUTH_STRIP
band_end = core_y1 - EDGE_MARGIN
middle = width / 2

edges = [
    ("west", "M4", ordered(block, WEST), band_start, band_end),
    ("east", "M4", ordered(block, EAST), band_start, band_end),
    ("south", "M5", ordered(block, SOUTH_WEST), core_x0 + EDGE_MARGIN, middle - CLOCK_GAP),
    ("south", "M5", ordered(block, SOUTH_MIDDLE), middle, middle),
    ("south", "M5", ordered(block, SOUTH_EAST), middle + CLOCK_GAP, core_x1 - EDGE_MARGIN),
]

placed = set()
for edge, layer, names, start, end in edges:
    for name, position in spread(names, start, end, layer).items():
        place(name, layer, edge, position)
        placed.add(name)
    print(f"place_pins: {len(names):4d} pins on the {edge} edge, {layer}, {start:.2f} to {end:.2f} um")

missing = sorted(bterm.getName() for bterm in block.getBTerms()
                 if bterm.getName() not in placed and bterm.getSigType() not in ("POWER", "GROUND"))
if missing:
    raise SystemExit(f"place_pins: ports with no edge: {missing[:10]}")

design.writeDb(target)
