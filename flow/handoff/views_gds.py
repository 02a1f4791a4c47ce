# ----------------------------------------------------------------------------
# views_gds.py  GDS read back in KLayout against the die
# ----------------------------------------------------------------------------

import re
import subprocess
import sys
import tempfile
from pathlib import Path

import klayout.db as kdb

TOP = "mildura_ldec"

# The kit ships the fakeram macros without GDS, so flow/stream_gds.py leaves
# them as references to cells that integration merges in
MISSING_ALLOWED = re.compile(r"^fakeram")

gds, database = sys.argv[1], sys.argv[2]

# ----------------------------------------------------------------------------
# Die of the database
# ----------------------------------------------------------------------------

with tempfile.TemporaryDirectory() as folder:
    script = Path(folder) / "die.tcl"
    script.write_text(f"read_db {database}\nputs \"die [ord::get_die_area]\"\n")
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                         capture_output=True, text=True)
found = re.search(r"^die (.*)$", run.stdout, re.M)
if run.returncode != 0 or not found:
    sys.exit(f"views_gds: FAIL no die read from {database}:\n{run.stdout}{run.stderr}")
die = [float(value) for value in found.group(1).split()]

# ----------------------------------------------------------------------------
# Read back
# ----------------------------------------------------------------------------

layout = kdb.Layout()
layout.read(gds)
problems = []

tops = [cell.name for cell in layout.top_cells()]
if tops != [TOP]:
    problems.append(f"top cells {tops}, expected [{TOP}]")
top = layout.cell(TOP)
if top is None or top.is_empty():
    problems.append(f"cell {TOP} is missing or empty")
else:
    box = top.dbbox()
    corners = [box.left, box.bottom, box.right, box.top]
    if any(abs(corner - edge) > layout.dbu for corner, edge in zip(corners, die)):
        problems.append(f"bounding box {corners} um differs from the die {die} um")

missing = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
unexpected = [name for name in missing if not MISSING_ALLOWED.match(name)]
if unexpected:
    problems.append(f"references to cells not in the file: {', '.join(unexpected)}")

for problem in problems:
    print(f"views_gds: FAIL {problem}")
if problems:
    sys.exit(1)
print(f"views_gds: {layout.cells()} cells, macro cells left to integration: {', '.join(missing) or 'none'}")
print(f"views_gds: PASS top {TOP}, bounding box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um "
      f"equals the die")
