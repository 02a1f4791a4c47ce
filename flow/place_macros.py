# ----------------------------------------------------------------------------
# place_macros.py  SRAM placement, row cutting and taps
# ----------------------------------------------------------------------------

import math
import re
import sys

import odb
from openroad import Design, Tech

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Sizes in um. The south strip holds ring, TAP, BIST and reset synchronizers;
# the intake strip holds the capture flops beside the west pins; the east
# column holds the output merge. In each engine band the combiner sits between
# the two list banks, whose pin channels both open onto it.
SOUTH_STRIP = 14.0
INTAKE_STRIP = 5.4
OUTPUT_COLUMN = 8.0
COMBINER = 14.0
PIN_CHANNEL = 10.0
MIN_ROW = 1.08

# M5 supply straps of the grid (low edge of the first strap from the core
# edge, pitch, width of the VDD and VSS pair); a macro is nudged so that no strap straddles the end of
# its M4 supply pins, where no via would fit
STRAP_OFFSET = 0.240
STRAP_PITCH = 5.4
STRAP_PAIR = 0.312
STRAP_CLEARANCE = 0.05

# Macro corners sit on a grid that is both a row multiple (0.27) and an M4
# track multiple (0.048), so rows end flush and pins land on tracks
MACRO_GRID_Y = 2.16
SITE = 0.054

# A macro whose bottom lies on a row boundary takes half of that boundary's
# followpin rail into its obstruction, and the grid does not cut that rail.
# One M4 track higher, the rail clears the macro by 39 nm.
MACRO_RAISE = 0.048

BUFFER_MASTER = "fakeram_256x128"
LIST_MASTER = "fakeram7_256x34"
TAP_CELL = "TAPCELL_ASAP7_75t_R"
TAP_DISTANCE = 25


def engine_index(name):
    """The engine number in a hierarchical list bank name."""
    parts = re.split(r"[./]", name)
    for position, part in enumerate(parts):
        if "engine" in part:
            found = re.findall(r"\d+", part)
            if found:
                return int(found[-1])
            if position > 0 and re.findall(r"\d+", parts[position - 1]):
                return int(re.findall(r"\d+", parts[position - 1])[-1])
    raise SystemExit(f"place_macros: no engine index in {name}")


def snap(value, grid, origin=0.0):
    return origin + round((value - origin) / grid) * grid


def clear_of_straps(inst, x, orient, core_x):
    """x, moved by whole sites until the ends of the supply pins miss every M5 strap."""
    master = inst.getMaster()
    width = master.getWidth() / dbu
    ends = []
    for name in ("VDD", "VSS"):
        for pin in master.findMTerm(name).getMPins():
            for box in pin.getGeometry():
                ends += [box.xMin() / dbu, box.xMax() / dbu]
    if orient == "MY":
        ends = [width - end for end in ends]
    ends = [min(ends), max(ends)]
    for step in range(40):
        shift = (step // 2 + step % 2) * (1 if step % 2 else -1) * SITE
        phases = [(end + x + shift - core_x - STRAP_OFFSET) % STRAP_PITCH for end in ends]
        if all(STRAP_PAIR + STRAP_CLEARANCE < phase < STRAP_PITCH - STRAP_CLEARANCE for phase in phases):
            return x + shift
    raise SystemExit(f"place_macros: no strap-free place for {inst.getName()}")


# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

source, target = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

core = block.getCoreArea()
x0, y0 = core.xMin() / dbu, core.yMin() / dbu
x1, y1 = core.xMax() / dbu, core.yMax() / dbu

# ----------------------------------------------------------------------------
# Find the macros
# ----------------------------------------------------------------------------

buffer_banks = {}
list_banks = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        continue
    name = inst.getName()
    bank = re.search(r"u_bank(\d)", name)
    lst = re.search(r"u_list(\d)", name)
    if master.getName() == BUFFER_MASTER and "u_buffer" in name and bank:
        buffer_banks[int(bank.group(1))] = inst
    elif master.getName() == LIST_MASTER and lst:
        list_banks[(engine_index(name), int(lst.group(1)))] = inst
    else:
        raise SystemExit(f"place_macros: macro {name} of {master.getName()} has no place in the plan")

engines = sorted({engine for engine, _ in list_banks})
print(f"place_macros: {len(buffer_banks)} buffer banks, {len(list_banks)} list banks in {len(engines)} engines")

# ----------------------------------------------------------------------------
# Positions
# ----------------------------------------------------------------------------

# Every macro has its pins on its west edge in the LEF; MY turns them east.
# Pins face the logic that reads the macro.
places = {}

buffer_height = 84.0
buffer_pitch = math.ceil(buffer_height / MACRO_GRID_Y) * MACRO_GRID_Y
stack = buffer_pitch * len(buffer_banks)
buffer_x = snap(x0 + INTAKE_STRIP, SITE, x0)
buffer_y = snap(y0 + SOUTH_STRIP + (y1 - y0 - SOUTH_STRIP - stack) / 2, MACRO_GRID_Y)
for number, inst in sorted(buffer_banks.items()):
    places[inst.getName()] = (inst, buffer_x, buffer_y + number * buffer_pitch, "MY")

# Engine bands across the flow, engine 0 at the south. Bank 0 turns its pins
# east and bank 1 west, both toward the combiner between them.
list_width = 8.93
list_height = 42.0
band = (y1 - y0 - SOUTH_STRIP) / max(len(engines), 1)
east_list_x = snap(x1 - OUTPUT_COLUMN - list_width, SITE, x0)
west_list_x = snap(east_list_x - 2 * PIN_CHANNEL - COMBINER - list_width, SITE, x0)
for engine in engines:
    band_y = y0 + SOUTH_STRIP + engine * band
    list_y = snap(band_y + (band - list_height) / 2, MACRO_GRID_Y)
    for number, x, orient in ((0, west_list_x, "MY"), (1, east_list_x, "R0")):
        inst = list_banks[(engine, number)]
        places[inst.getName()] = (inst, x, list_y, orient)

for name, (inst, x, y, orient) in sorted(places.items()):
    x = clear_of_straps(inst, x, orient, x0)
    y += MACRO_RAISE
    inst.setOrient(orient)
    inst.setLocation(int(round(x * dbu)), int(round(y * dbu)))
    inst.setPlacementStatus("FIRM")
    print(f"place_macros: {name:50s} {orient} at ({x:8.3f}, {y:8.3f})")

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Rows and cells stay out of the macros and of the channel in front of each
# pin edge; the other edges take rows flush.
keepouts = []
for inst, _, _, orient in places.values():
    box = inst.getBBox()
    reach = int(PIN_CHANNEL * dbu)
    if orient == "MY":
        keepouts.append((box.xMin(), box.yMin(), box.xMax() + reach, box.yMax()))
    else:
        keepouts.append((box.xMin() - reach, box.yMin(), box.xMax(), box.yMax()))

for xa, ya, xb, yb in keepouts:
    odb.dbBlockage_create(block, xa, ya, xb, yb)

rows = list(block.getRows())
min_row = int(MIN_ROW * dbu)
kept = 0
for row in rows:
    box = row.getBBox()
    site = row.getSite()
    site_width = site.getWidth()
    orient = row.getOrient()
    name = row.getName()
    free = [(box.xMin(), box.xMax())]
    for xa, ya, xb, yb in keepouts:
        if ya >= box.yMax() or yb <= box.yMin():
            continue
        pieces = []
        for start, end in free:
            if xb <= start or xa >= end:
                pieces.append((start, end))
                continue
            if xa > start:
                pieces.append((start, box.xMin() + ((xa - box.xMin()) // site_width) * site_width))
            if xb < end:
                pieces.append((box.xMin() + -(-(xb - box.xMin()) // site_width) * site_width, end))
        free = pieces
    if free == [(box.xMin(), box.xMax())]:
        kept += 1
        continue
    y = box.yMin()
    odb.dbRow_destroy(row)
    for index, (start, end) in enumerate(free):
        sites = (end - start) // site_width
        if sites * site_width < min_row:
            continue
        odb.dbRow_create(block, f"{name}_{index}", site, start, y, orient, "HORIZONTAL", sites, site_width)
        kept += 1
print(f"place_macros: {len(rows)} rows cut to {kept} around {len(keepouts)} macros")

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Each row piece gets a tap at both ends and every tap distance between, so
# short rows beside macros are covered too.
design.evalTclString(
    f"tapcell -distance {TAP_DISTANCE} -tapcell_master {TAP_CELL} -endcap_master {TAP_CELL}"
    " -halo_width_x 0 -halo_width_y 0"
)

design.writeDb(target)
