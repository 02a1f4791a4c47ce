# ----------------------------------------------------------------------------
# check_targets.py  Floorplan and scan targets on the placed design
# ----------------------------------------------------------------------------

import math
import re
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).parent))
import bump_sites  # noqa: E402

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

UTILIZATION = (52.0, 54.0)
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
PIN_CHANNEL = 10.0
CLOCK_FROM_MIDDLE = 0.1

EDGES = {
    "llr_in_": "west",
    "llr_out_": "east",
    "ring_": "south",
    "tap_": "south",
    "scan_": "south",
    "test_mode": "south",
    "clk": "south",
    "rst_n": "south",
    "tck": "south",
    "trst_n": "south",
}

SIGNAL_TOP_LAYER = "M7"

# Supply bumps of both rails on one array of this pitch (requirements)
BUMP_PITCH = 48.0
POWER_ONLY_LAYERS = ("M8", "M9")

# Flops that stay out of scan, with the reason
UNSCANNED = [
    (r"^u_reset_\w+\.release_stage\\?\[", "reset synchronizer with asynchronous reset"),
    (r"^u_tap\.", "TAP flop with asynchronous reset by trst_n"),
    (r"^scan_lockup_", "lockup latch where a chain passes from clk to ring_clk"),
]
SCAN_MASTER = re.compile(r"^SDFH")
PLAIN_FLOP_MASTER = re.compile(r"^(DFF|DHL|DLL)")
LOCKUP_MASTER = re.compile(r"^DLL")
SCAN_OUT_GATE = re.compile(r"^AND2")
BUFFER_MASTER = re.compile(r"^(BUF|HB)")
CHAINS = 16

failures = []


def report(name, value, passed, detail=""):
    print(f"{'pass' if passed else 'FAIL'}  {name:34s} {value}{'  ' + detail if detail else ''}")
    if not passed:
        failures.append(name)


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def area(box, dbu):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / dbu / dbu


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def source_of(net, seen=0):
    """The driver of a net, looking back through buffers."""
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            if BUFFER_MASTER.match(inst.getMaster().getName()) and seen < 1000:
                upstream = inst.findITerm("A").getNet()
                return source_of(upstream, seen + 1) if upstream else ("undriven", None)
            return ("inst", iterm)
    for bterm in net.getBTerms():
        return ("port", bterm.getName())
    return ("undriven", None)


floorplan = load(sys.argv[1])
placed = load(sys.argv[2])
dbu = placed.getDbUnitsPerMicron()
settings = (Path(__file__).parent / "common.tcl").read_text()

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

die = floorplan.getDieArea()
width = die.dx() / dbu
height = die.dy() / dbu
report("die_um", f"{width:.3f} x {height:.3f}", True)
report("aspect", f"{height / width:.4f}", abs(height / width - ASPECT) <= ASPECT_TOLERANCE, f"target {ASPECT}")

core_area = area(floorplan.getCoreArea(), dbu)
used = sum(area(inst.getBBox(), dbu) for inst in floorplan.getInsts())
utilization = 100 * used / core_area
report("floorplan_utilization_pct", f"{utilization:.2f}", UTILIZATION[0] <= utilization <= UTILIZATION[1],
       f"cells, taps and macros over {core_area:.0f} um2 of core")

placed_used = sum(area(inst.getBBox(), dbu) for inst in placed.getInsts())
report("placed_utilization_pct", f"{100 * placed_used / core_area:.2f}", True)

# ----------------------------------------------------------------------------
# Macros: orientation and pin channels
# ----------------------------------------------------------------------------

macros = [inst for inst in placed.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in placed.getInsts() if not inst.getMaster().isBlock()]
channels = []
wrong = []
for macro in macros:
    box = macro.getBBox()
    pins = [iterm for iterm in macro.getITerms() if iterm.getNet() and iterm.getNet().getSigType() == "SIGNAL"]
    pin_x = [iterm.getBBox().xMin() for iterm in pins] + [iterm.getBBox().xMax() for iterm in pins]
    east = abs(max(pin_x) - box.xMax()) < abs(min(pin_x) - box.xMin())

    # Pins face their logic when the cells that read the macro lie on the pin side
    logic_x = []
    for iterm in pins:
        if not iterm.isOutputSignal():
            continue
        for other in iterm.getNet().getITerms():
            inst = other.getInst()
            if inst != macro and not inst.getMaster().isBlock():
                logic_x.append((inst.getBBox().xMin() + inst.getBBox().xMax()) / 2)
    middle = sum(logic_x) / len(logic_x) if logic_x else (box.xMin() + box.xMax()) / 2
    if (middle > (box.xMin() + box.xMax()) / 2) != east:
        wrong.append(f"{macro.getName()} {macro.getOrient()}")

    reach = int(PIN_CHANNEL * dbu)
    if east:
        channels.append((macro.getName(), (box.xMax(), box.yMin(), box.xMax() + reach, box.yMax())))
    else:
        channels.append((macro.getName(), (box.xMin() - reach, box.yMin(), box.xMin(), box.yMax())))

report("macros", len(macros), len(macros) == 10)

core = placed.getCoreArea()
row_height = int(round(0.27 * dbu))

# place_macros.py raises each macro one M4 track off its row boundary
macro_raise = int(round(0.048 * dbu))
illegal = []
for macro in macros:
    box = macro.getBBox()
    inside = core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()
    on_rows = (box.yMin() - core.yMin() - macro_raise) % row_height == 0
    if not inside or not on_rows or macro.getPlacementStatus() not in ("FIRM", "LOCKED"):
        illegal.append(f"{macro.getName()} {macro.getPlacementStatus()}")
report("macros_legal", f"{len(macros) - len(illegal)} of {len(macros)} inside the core, one M4 track above a row, fixed",
       not illegal, "; ".join(illegal[:3]))
report("macro_orientation", f"{len(macros) - len(wrong)} of {len(macros)} face their logic", not wrong,
       "; ".join(wrong[:4]))

intruders = []
for name, channel in channels:
    for inst in cells:
        bb = inst.getBBox()
        if overlaps((bb.xMin(), bb.yMin(), bb.xMax(), bb.yMax()), channel):
            intruders.append(f"{inst.getName()} in front of {name}")
report("pin_channel_intruders", len(intruders), not intruders, "; ".join(intruders[:3]))

overlapping = []
for index, first in enumerate(macros):
    a = first.getBBox()
    for second in macros[index + 1:]:
        b = second.getBBox()
        if overlaps((a.xMin(), a.yMin(), a.xMax(), a.yMax()), (b.xMin(), b.yMin(), b.xMax(), b.yMax())):
            overlapping.append(f"{first.getName()} and {second.getName()}")
report("macro_overlaps", len(overlapping), not overlapping, "; ".join(overlapping[:2]))

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

misplaced = []
clock_x = None
for bterm in placed.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    prefix = next((key for key in sorted(EDGES, key=len, reverse=True) if name.startswith(key)), None)
    boxes = [pin.getBBox() for pin in bterm.getBPins()]
    if prefix is None or not boxes:
        misplaced.append(f"{name} unplaced or of no interface")
        continue
    box = boxes[0]
    side = ("west" if box.xMin() == die.xMin() else "east" if box.xMax() == die.xMax()
            else "south" if box.yMin() == die.yMin() else "north" if box.yMax() == die.yMax() else "inside")
    if side != EDGES[prefix]:
        misplaced.append(f"{name} on {side}")
    if name == "clk":
        clock_x = (box.xMin() + box.xMax()) / 2 / dbu
report("pin_sides", f"{len(misplaced)} misplaced", not misplaced, "; ".join(misplaced[:4]))
offset = abs(clock_x - width / 2) / width if clock_x is not None else 1.0
report("clk_from_middle", f"{offset * 100:.1f}% of width", offset <= CLOCK_FROM_MIDDLE)

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

max_layer = re.search(r"^set route_max_layer\s+(\S+)", settings, re.M)
report("signal_top_layer_setting", max_layer and max_layer.group(1), bool(max_layer) and max_layer.group(1) == SIGNAL_TOP_LAYER)

high_signals = []
for bterm in placed.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.getTechLayer().getName() in POWER_ONLY_LAYERS and bterm.getSigType() not in ("POWER", "GROUND"):
                high_signals.append(bterm.getName())
for net in placed.getNets():
    wire = net.getWire()
    if wire and not net.isSpecial():
        layers = set()
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                layers.add(decoder.getLayer().getName())
        if layers & set(POWER_ONLY_LAYERS):
            high_signals.append(net.getName())
report("signals_on_power_layers", len(high_signals), not high_signals, "; ".join(high_signals[:3]))

# ----------------------------------------------------------------------------
# Supply bumps
# ----------------------------------------------------------------------------

# The sites that flow/bump_sites.py gives for this die from the settings of
# flow/pdn.tcl, the same that flow/bumps.py feeds the drop analysis from
bumps = bump_sites.sites(width, height)
rails = ", ".join(f"{rail} {sum(1 for site in bumps if site[0] == rail)}" for rail in ("VDD", "VSS"))
if len(bumps) < 2 or {site[0] for site in bumps} != {"VDD", "VSS"}:
    report("bump_site_spacing", f"{len(bumps)} sites ({rails})", False, "both rails need bumps")
else:
    closest, first, second = min((math.dist(a[1:], b[1:]), a, b) for index, a in enumerate(bumps)
                                 for b in bumps[index + 1:])
    report("bump_site_spacing", f"{closest:.3f} um closest, {len(bumps)} sites ({rails})",
           closest >= BUMP_PITCH - 1e-6,
           f"target {BUMP_PITCH:.0f} um; {first[0]} at ({first[1]:.3f}, {first[2]:.3f}) and "
           f"{second[0]} at ({second[1]:.3f}, {second[2]:.3f})")

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

scan_flops = [inst for inst in cells if SCAN_MASTER.match(inst.getMaster().getName())]
plain = [inst for inst in cells if PLAIN_FLOP_MASTER.match(inst.getMaster().getName())]
unlisted = [inst.getName() for inst in plain if not any(re.search(pattern, inst.getName()) for pattern, _ in UNSCANNED)]
report("scan_flops", len(scan_flops), len(scan_flops) > 0)
report("unscanned_flops", f"{len(plain)} ({len(plain) - len(unlisted)} listed)", not unlisted, "; ".join(unlisted[:3]))

enable_wrong = []
stitched = 0
self_tied = 0
for flop in scan_flops:
    kind, where = source_of(flop.findITerm("SE").getNet())
    if (kind, where) != ("port", "scan_en"):
        enable_wrong.append(flop.getName())
    kind, where = source_of(flop.findITerm("SI").getNet())
    if kind == "inst" and where.getInst() == flop:
        self_tied += 1
        continue
    if kind == "port" and where.startswith("scan_in") or kind == "inst" and SCAN_MASTER.match(where.getInst().getMaster().getName()):
        stitched += 1
report("scan_enable_from_scan_en", f"{len(scan_flops) - len(enable_wrong)} of {len(scan_flops)}", not enable_wrong,
       "; ".join(enable_wrong[:3]))

if stitched == 0:
    report("chains", f"not stitched; {self_tied} scan inputs take their own flop's output", self_tied == len(scan_flops))
else:
    # From each scan_out back to its scan_in: through the port gate on test_mode,
    # flops by SI and lockup latches by D; flops of other clocks stay off the
    # chains with their own data on SI
    off_chain = sum(1 for flop in scan_flops if flop.findITerm("SI").getNet() == flop.findITerm("D").getNet())
    lengths = []
    for index in range(CHAINS):
        bterm = placed.findBTerm(f"scan_out[{index}]")
        kind, where = source_of(bterm.getNet()) if bterm and bterm.getNet() else ("undriven", None)
        if kind == "inst" and SCAN_OUT_GATE.match(where.getInst().getMaster().getName()):
            gate = where.getInst()
            if source_of(gate.findITerm("B").getNet()) != ("port", "test_mode"):
                kind, where = ("gate", gate.getName())
            else:
                kind, where = source_of(gate.findITerm("A").getNet())
        length = 0
        steps = 0
        while kind == "inst" and steps <= len(scan_flops):
            master = where.getInst().getMaster().getName()
            if SCAN_MASTER.match(master):
                length += 1
                kind, where = source_of(where.getInst().findITerm("SI").getNet())
            elif LOCKUP_MASTER.match(master):
                kind, where = source_of(where.getInst().findITerm("D").getNet())
            else:
                break
            steps += 1
        lengths.append(length if (kind, where) == ("port", f"scan_in[{index}]") else -1)
    report("chains", f"{CHAINS} chains, lengths {min(lengths)} to {max(lengths)}, {off_chain} scan flops off chain",
           min(lengths) > 0 and max(lengths) - min(lengths) <= 1 and sum(lengths) + off_chain == len(scan_flops))

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

print(f"check_targets: {len(failures)} targets missed" + (f": {', '.join(failures)}" if failures else ""))
sys.exit(1 if failures else 0)
