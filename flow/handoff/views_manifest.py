# ----------------------------------------------------------------------------
# views_manifest.py  Manifest of the hand-off views and their read-back
# ----------------------------------------------------------------------------

import sys
from pathlib import Path

folder = Path(sys.argv[1])
records = folder / "readback"

# One record per read-back file: view, file, tool, result
rows = []
for record in sorted(records.glob("*.tsv")):
    view, name, tool, result = record.read_text().rstrip("\n").split("\t")
    rows.append((view, name, tool, result.split(": ", 1)[-1]))
recorded = {name for _, name, _, _ in rows}

# A file that no read-back names stays visible as unchecked
for path in sorted(folder.iterdir()):
    if path.is_file() and path.name != "MANIFEST.txt" and path.name not in recorded:
        rows.append(("-", path.name, "none", "not read back"))

missing = [name for _, name, _, _ in rows if not (folder / name).is_file()]
if missing:
    sys.exit(f"views_manifest: read-back records name missing files: {', '.join(missing)}")

table = [(view, name, str((folder / name).stat().st_size), tool, result) for view, name, tool, result in rows]
heading = ("view", "file", "bytes", "read back by", "result")
widths = [max(len(row[column]) for row in table + [heading]) for column in range(4)]
lines = ["# Hand-off views of mildura_ldec, built from the final database"]
for row in [heading] + table:
    lines.append("  ".join([row[0].ljust(widths[0]), row[1].ljust(widths[1]), row[2].rjust(widths[2]),
                            row[3].ljust(widths[3]), row[4]]).rstrip())
(folder / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
print(f"views_manifest: {len(table)} files, {sum(1 for row in table if row[3] == 'none')} not read back")
