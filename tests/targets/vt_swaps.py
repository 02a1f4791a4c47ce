# ----------------------------------------------------------------------------
# vt_swaps.py  Swap list against the database and the sign-off count
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

import odb

MASTER = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")

failures = []


def report(name, value, passed, detail=""):
    print(f"{'pass' if passed else 'FAIL'}  {name:28s} {value}{'  ' + detail if detail else ''}")
    if not passed:
        failures.append(name)


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"no design in {path}")
    return database, chip.getBlock()


def read_swaps(path):
    """Instance and its two masters from each swap line. A line with no cell
    master is a heading or a total; a line with one master, or with the
    instance name not first, stops the check."""
    swaps = {}
    unparsed = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        masters = [field for field in fields if MASTER.match(field)]
        if not masters:
            continue
        if len(masters) != 2 or MASTER.match(fields[0]) or fields[0] in swaps:
            unparsed.append(f"line {number}: {line.strip()}")
            continue
        swaps[fields[0]] = set(masters)
    return swaps, unparsed


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Swap list, cell moves and the sign-off resize count")
parser.add_argument("--start", type=Path, required=True, help="database before the swap")
parser.add_argument("--odb", type=Path, required=True, help="database after the swap")
parser.add_argument("--changes", type=Path, required=True, help="swap list of the stage")
parser.add_argument("--report", type=Path, required=True, help="report.json of the sign-off run")
arguments = parser.parse_args()

for path in (arguments.start, arguments.odb, arguments.changes, arguments.report):
    if not path.exists():
        print(f"vt_swaps: no file {path}")
        sys.exit(1)

# Swap list
swaps, unparsed = read_swaps(arguments.changes)
report("swap_list_lines", f"{len(swaps)} swaps", not unparsed, "; ".join(unparsed[:3]))

# Sign-off count
try:
    resized = json.loads(arguments.report.read_text()).get("figures", {}).get("cells_resized")
except ValueError as error:
    resized = None
    print(f"  {arguments.report}: {error}")
if resized is None:
    report("signoff_cells_resized", "none", False, f"no cells_resized figure in {arguments.report}")
else:
    report("signoff_cells_resized", int(resized), int(resized) == len(swaps), f"swap list {len(swaps)}")

# Cells of the two databases, by name
_, start = load(arguments.start)
_, final = load(arguments.odb)
before = {inst.getName(): inst for inst in start.getInsts()}
after = {inst.getName(): inst for inst in final.getInsts()}
added = sorted(set(after) - set(before))
removed = sorted(set(before) - set(after))
report("cells_added", len(added), not added, "; ".join(added[:3]))
report("cells_removed", len(removed), not removed, "; ".join(removed[:3]))

moved = []
changed = {}
for name, old in before.items():
    new = after.get(name)
    if new is None:
        continue
    if (old.getLocation() != new.getLocation() or old.getOrient() != new.getOrient()
            or old.getPlacementStatus() != new.getPlacementStatus()):
        moved.append(name)
    if old.getMaster().getName() != new.getMaster().getName():
        changed[name] = (old.getMaster().getName(), new.getMaster().getName())
report("cells_moved", len(moved), not moved, "; ".join(moved[:3]))

# Every master change is a swap of flavour, listed with both masters
not_flavour = []
for name, (old, new) in changed.items():
    old_match, new_match = MASTER.match(old), MASTER.match(new)
    if not old_match or not new_match or old_match.group(1) != new_match.group(1):
        not_flavour.append(f"{name} {old} to {new}")
report("flavour_only", f"{len(changed) - len(not_flavour)} of {len(changed)} changed masters",
       not not_flavour, "; ".join(not_flavour[:3]))

unlisted = sorted(name for name in changed if swaps.get(name) != set(changed[name]))
unchanged = sorted(name for name in swaps if name not in changed)
report("swaps_in_database", f"{len(changed)} changed, {len(swaps)} listed", not unlisted and not unchanged,
       "; ".join([f"{name} not listed as {' and '.join(changed[name])}" for name in unlisted[:2]]
                 + [f"{name} listed, master unchanged" for name in unchanged[:2]]))

print(f"vt_swaps: {len(failures)} failed" + (f": {', '.join(failures)}" if failures else ""))
sys.exit(1 if failures else 0)
