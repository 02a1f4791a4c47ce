# ----------------------------------------------------------------------------
# scan_stitch.py  Scan chains by placement, with lockup latches
# ----------------------------------------------------------------------------

import re
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

CHAINS = 16
SCAN_MASTER = re.compile(r"^SDFH")
LOCKUP_MASTER = "DLLx1_ASAP7_75t_R"
GATE_MASTER = "AND2x2_ASAP7_75t_R"
GATE_NAME = "scan_out_gate_{}"
CHAINED_CLOCKS = ("clk", "ring_clk")
SYNC_FIRST_STAGE = re.compile(r"sync_stage1")
CLOCK_CELLS = re.compile(r"^(BUF|INV|HB|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
TIE_OR_BUFFER = re.compile(r"^(TIE|BUF)")
BUFFER = re.compile(r"^BUF")

# Height of the rows of a serpentine, in um
SERPENTINE_ROW = 1.08

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

# Placement order on a placed database; with --by-clock-leaf, the chains of a
# database with a clock tree are regrouped by leaf
by_leaf = sys.argv[1] == "--by-clock-leaf"
source, target, chain_file = sys.argv[2:5] if by_leaf else sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
db = block.getDataBase()
dbu = block.getDbUnitsPerMicron()

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

roots = {}


def clock_root(net, depth=0):
    """The port behind a clock net, through buffers, inverters and clock gates."""
    if net.getName() not in roots:
        roots[net.getName()] = trace_root(net, depth)
    return roots[net.getName()]


def trace_root(net, depth):
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if depth < 64 and CLOCK_GATE.match(master):
            return clock_root(inst.findITerm("CLK").getNet(), depth + 1)
        if depth < 64 and CLOCK_CELLS.match(master):
            return clock_root(inst.findITerm("A").getNet(), depth + 1)
        return None
    for bterm in net.getBTerms():
        return bterm.getName()
    return None


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def is_latch(inst):
    return inst.getMaster().getName() == LOCKUP_MASTER


def data_pin(inst):
    return inst.findITerm("D" if is_latch(inst) else "SI")


def output_net(inst):
    term = inst.findITerm("Q" if is_latch(inst) else "QN")
    net = term.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"scan_{inst.getName()}".replace("\\", ""))
        term.connect(net)
    return net


def clock_of(inst):
    return "clk" if is_latch(inst) else clock_root(inst.findITerm("CLK").getNet())


def plain_name(inst):
    return inst.getName().replace("\\", "")


def serpentine(flops, upward):
    """Flops in rows of SERPENTINE_ROW, alternating in x, rows going up or down."""
    rows = defaultdict(list)
    for flop in flops:
        rows[int(centre(flop)[1] // SERPENTINE_ROW)].append(flop)
    ordered = []
    for turn, row in enumerate(sorted(rows, reverse=not upward)):
        ordered += sorted(rows[row], key=lambda flop: centre(flop)[0], reverse=bool(turn % 2))
    return ordered


def u_turn(flops):
    """Up the west half of a strip and down its east half, so both ends lie south."""
    by_x = sorted(flops, key=lambda flop: centre(flop)[0])
    half = len(by_x) // 2
    return serpentine(by_x[:half], True) + serpentine(by_x[half:], False)


scan_buffers = set()


def chain_loads(net, seen=0):
    """Scan inputs and latch inputs on a net, through buffers, which are noted."""
    found = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        name = iterm.getMTerm().getName()
        if SCAN_MASTER.match(inst.getMaster().getName()) and name == "SI" or is_latch(inst) and name == "D":
            found.append(inst)
        elif BUFFER.match(inst.getMaster().getName()) and seen < 64:
            below = chain_loads(inst.findITerm("Y").getNet(), seen + 1)
            if below:
                scan_buffers.add(inst.getName())
            found += below
    return found


def remove_dangling_buffers():
    """Removes the buffers of old chain links that drive nothing once scan inputs have moved."""
    removed = 0
    changed = True
    while changed:
        changed = False
        for name in sorted(scan_buffers):
            inst = block.findInst(name)
            if inst is None:
                continue
            net = inst.findITerm("Y").getNet()
            if net is None or len(list(net.getITerms())) == 1 and not list(net.getBTerms()):
                if net is not None:
                    odb.dbNet_destroy(net)
                odb.dbInst_destroy(inst)
                removed += 1
                changed = True
    return removed


def end_off_synchronizer(index, chain):
    """A chain never ends on a synchronizer's first stage, which would then drive a port."""
    last = len(chain) - 1
    while SYNC_FIRST_STAGE.search(chain[last].getName()):
        last -= 1
    if last != len(chain) - 1:
        chain.append(chain.pop(last))
        print(f"scan_stitch: chain {index} ends on {chain[-1].getName()}")


# ----------------------------------------------------------------------------
# Chains by placement
# ----------------------------------------------------------------------------

def chains_by_placement():
    """Chains, their scan_in nets and scan_out terminals, from placement."""
    by_clock = defaultdict(list)
    for inst in block.getInsts():
        if SCAN_MASTER.match(inst.getMaster().getName()):
            by_clock[clock_root(inst.findITerm("CLK").getNet())].append(inst)
    for clock, flops in sorted(by_clock.items(), key=lambda item: str(item[0])):
        print(f"scan_stitch: {len(flops):6d} scan flops on {clock}")

    # Flops of other clocks (the TAP's status synchronizer on tck) stay out of
    # the chains; their scan input takes their own data, so scan_en changes nothing
    for clock, flops in by_clock.items():
        if clock in CHAINED_CLOCKS:
            continue
        for flop in flops:
            scan_input = flop.findITerm("SI")
            scan_input.disconnect()
            scan_input.connect(flop.findITerm("D").getNet())
            print(f"scan_stitch: {flop.getName()} stays out of the chains")

    clock_flops = by_clock["clk"]
    ring_flops = by_clock["ring_clk"]
    total = len(clock_flops) + len(ring_flops)

    # Lengths differ by one at most. The ring_clk flops sit together in the
    # south strip and end the chain whose strip lies over them, so exactly
    # one lockup latch is needed.
    lengths = [total // CHAINS + (1 if index < total % CHAINS else 0) for index in range(CHAINS)]
    if len(ring_flops) >= min(lengths):
        raise SystemExit(f"scan_stitch: {len(ring_flops)} ring_clk flops do not fit in one chain")

    ring_x = sum(centre(flop)[0] for flop in ring_flops) / max(len(ring_flops), 1)
    clock_by_x = sorted(clock_flops, key=lambda flop: centre(flop)[0])
    west_of_ring = sum(1 for flop in clock_by_x if centre(flop)[0] < ring_x)
    ring_chain = min(west_of_ring * CHAINS // len(clock_by_x), CHAINS - 1) if ring_flops else None

    chains = []
    start = 0
    for index in range(CHAINS):
        share = lengths[index] - (len(ring_flops) if index == ring_chain else 0)
        chains.append(u_turn(clock_by_x[start:start + share]))
        start += share

    # The latch is open while clk is low, so the ring_clk flop after it sees
    # the clk flop's data half a cycle late: hold across the two trees holds
    if ring_flops:
        end_y = centre(chains[ring_chain][-1])[1]
        ring_low = min(centre(flop)[1] for flop in ring_flops)
        ring_high = max(centre(flop)[1] for flop in ring_flops)
        ring_part = serpentine(ring_flops, abs(end_y - ring_low) <= abs(end_y - ring_high))

        latch = odb.dbInst_create(block, db.findMaster(LOCKUP_MASTER), f"scan_lockup_{ring_chain}")
        x, y = centre(chains[ring_chain][-1])
        latch.setLocation(int(x * dbu), int(y * dbu))
        latch.setPlacementStatus("PLACED")
        latch.findITerm("CLK").connect(block.findNet("clk"))
        chains[ring_chain] = chains[ring_chain] + [latch] + ring_part

    # Scan outputs are tied low until stitched: the ties and their buffers go.
    # Each chain reaches its port through an AND with test_mode, so that the
    # port is 0 in functional use, where the last flop holds no reset value.
    test_mode = block.findBTerm("test_mode").getNet()
    heads, tails = [], []
    for index in range(CHAINS):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        head = scan_in.getNet()
        if head is None:
            head = odb.dbNet_create(block, f"scan_in[{index}]")
            scan_in.connect(head)
        scan_out = block.findBTerm(f"scan_out[{index}]")
        old = scan_out.getNet()
        if old is not None:
            scan_out.disconnect()
            remove_tie(old)
        gate = odb.dbInst_create(block, db.findMaster(GATE_MASTER), GATE_NAME.format(index))
        x, y = centre(chains[index][-1])
        gate.setLocation(int(x * dbu), int(y * dbu))
        gate.setPlacementStatus("PLACED")
        gated = odb.dbNet_create(block, f"scan_out_gated[{index}]")
        gate.findITerm("Y").connect(gated)
        scan_out.connect(gated)
        gate.findITerm("B").connect(test_mode)
        heads.append(head)
        tails.append(gate.findITerm("A"))
    return chains, heads, tails


def scan_out_gate(index):
    """The AND gate that drives scan_out through its port buffers."""
    net = block.findBTerm(f"scan_out[{index}]").getNet()
    for _ in range(64):
        driver = net.getFirstOutput() if net is not None else None
        if driver is None:
            break
        inst = driver.getInst()
        if inst.getName() == GATE_NAME.format(index):
            return inst
        if not BUFFER.match(inst.getMaster().getName()):
            break
        net = inst.findITerm("A").getNet()
    raise SystemExit(f"scan_stitch: scan_out[{index}] is not driven by {GATE_NAME.format(index)}")


def tail_driver(term):
    """The cell behind a tail pin through buffers, which are noted for removal."""
    net = term.getNet()
    for _ in range(64):
        driver = net.getFirstOutput() if net is not None else None
        if driver is None:
            return None
        inst = driver.getInst()
        if not BUFFER.match(inst.getMaster().getName()):
            return inst
        scan_buffers.add(inst.getName())
        net = inst.findITerm("A").getNet()
    return None


def remove_tie(net):
    """Removes the ties and buffers that drive a net and nothing else, and the net."""
    for iterm in list(net.getITerms()):
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if not TIE_OR_BUFFER.match(inst.getMaster().getName()):
            raise SystemExit(f"scan_stitch: {net.getName()} is driven by logic ({inst.getName()})")
        inputs = [term.getNet() for term in inst.getITerms() if term.isInputSignal() and term.getNet()]
        odb.dbInst_destroy(inst)
        for upstream in inputs:
            if len(list(upstream.getITerms())) == 1 and not list(upstream.getBTerms()):
                remove_tie(upstream)
    if not list(net.getITerms()) and not list(net.getBTerms()):
        odb.dbNet_destroy(net)


# ----------------------------------------------------------------------------
# Chains regrouped by clock leaf
# ----------------------------------------------------------------------------

def chains_by_leaf():
    """The stitched chains with the flops of each clock leaf made neighbours."""
    chains, heads, tails = [], [], []
    for index in range(CHAINS):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        head_loads = chain_loads(scan_in.getNet())
        if len(head_loads) != 1:
            raise SystemExit(f"scan_stitch: scan_in[{index}] reaches {len(head_loads)} scan inputs")
        chain = [head_loads[0]]
        while True:
            following = chain_loads(output_net(chain[-1]))
            if not following:
                break
            if len(following) > 1:
                raise SystemExit(f"scan_stitch: {chain[-1].getName()} feeds {len(following)} scan inputs")
            chain.append(following[0])

        # The tail is the scan_out gate's input, behind any repair buffers
        tail = scan_out_gate(index).findITerm("A")
        if tail_driver(tail) != chain[-1]:
            raise SystemExit(f"scan_stitch: chain {index} does not end at scan_out[{index}]")
        tails.append(tail)
        heads.append(data_pin(chain[0]).getNet())
        chains.append(chain)

    # Within each clock part of a chain, the flops of one leaf net follow each
    # other, in their old order, from where the chain first meets the leaf.
    # Shift hold then needs buffers only where the chain changes leaf.
    regrouped = []
    for chain in chains:
        parts, part = [], []
        for element in chain:
            if is_latch(element):
                parts += [part, [element]]
                part = []
            else:
                part.append(element)
        parts.append(part)
        ordered = []
        for part in parts:
            leaves = defaultdict(list)
            for position, element in enumerate(part):
                leaves[element.findITerm("CLK").getNet().getName()].append((position, element))
            for members in sorted(leaves.values(), key=lambda members: members[0][0]):
                ordered += [element for _, element in members]
        regrouped.append(ordered)
    return regrouped, heads, tails


# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

chains, heads, tails = chains_by_leaf() if by_leaf else chains_by_placement()
for index, chain in enumerate(chains):
    end_off_synchronizer(index, chain)

for element in (element for chain in chains for element in chain):
    data_pin(element).disconnect()

records = []
for index, chain in enumerate(chains):
    previous = heads[index]
    inversions = 0
    for position, element in enumerate(chain):
        data_pin(element).connect(previous)
        records.append((index, position, "lockup" if is_latch(element) else "flop", plain_name(element),
                        clock_of(element), inversions))
        previous = output_net(element)
        inversions += 0 if is_latch(element) else 1
    tail = tails[index]
    tail.disconnect()
    tail.connect(previous)

removed = remove_dangling_buffers()

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

flop_lengths = [sum(1 for element in chain if not is_latch(element)) for chain in chains]
chained = {element.getName() for chain in chains for element in chain if not is_latch(element)}
if len(chained) != sum(flop_lengths) or max(flop_lengths) - min(flop_lengths) > 1:
    raise SystemExit(f"scan_stitch: chains hold {len(chained)} distinct flops, lengths {flop_lengths}")

clock_names = {record[3]: record[4] for record in records}
leaf_changes = 0
for index, chain in enumerate(chains):
    for first, second in zip(chain, chain[1:]):
        if clock_of(first) != clock_of(second) and not is_latch(first):
            raise SystemExit(f"scan_stitch: chain {index} passes from {first.getName()} to {second.getName()} "
                             "with no lockup latch")
        if not is_latch(first) and not is_latch(second):
            leaf_changes += first.findITerm("CLK").getNet() != second.findITerm("CLK").getNet()

wire = sum(abs(centre(first)[0] - centre(second)[0]) + abs(centre(first)[1] - centre(second)[1])
           for chain in chains for first, second in zip(chain, chain[1:]))
lockups = sum(1 for chain in chains for element in chain if is_latch(element))
print(f"scan_stitch: {CHAINS} chains of {min(flop_lengths)} to {max(flop_lengths)} flops, {lockups} lockup latches")
print(f"scan_stitch: {wire:.0f} um between neighbours, {wire / sum(flop_lengths):.2f} um a flop, "
      f"{leaf_changes} changes of clock net, {removed} buffers left without load removed")

# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------

with open(chain_file, "w") as handle:
    handle.write("# Generated by flow/scan_stitch.py; instance names unescaped\n")
    handle.write("# chain position kind instance clock inversions_from_scan_in\n")
    for index, chain in enumerate(chains):
        latches = sum(1 for element in chain if is_latch(element))
        handle.write(f"# chain {index} flops {flop_lengths[index]} lockups {latches} "
                     f"scan_out_inversions {flop_lengths[index] % 2}\n")
    for record in records:
        handle.write("{} {} {} {} {} {}\n".format(*record))

design.writeDb(target)
