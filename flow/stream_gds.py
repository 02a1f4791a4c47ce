# ----------------------------------------------------------------------------
# stream_gds.py  GDS from the final DEF and the kit's cells
# ----------------------------------------------------------------------------

import re
import sys
from pathlib import Path

import pya

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Set by klayout -rd: platform_dir, in_def, design_name, out_file
platform = Path(platform_dir)  # noqa: F821
definition = Path(in_def)  # noqa: F821
top_name = design_name  # noqa: F821
target = Path(out_file)  # noqa: F821

VT_TAGS = ("R", "L", "SL")
TECH_LEF = platform / "lef" / "asap7_tech_1x_201209.lef"
CELL_LEFS = [platform / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in VT_TAGS]
CELL_GDS = [platform / "gds" / f"asap7sc7p5t_28_{tag}_220121a.gds" for tag in VT_TAGS]

# The kit ships the fakeram macros as LEF and Liberty only, so their cells
# stay empty: black boxes that sign-off reads as their LEF pins
EMPTY_ALLOWED = re.compile(r"^fakeram")

# ----------------------------------------------------------------------------
# Read the DEF
# ----------------------------------------------------------------------------

# The technology file's LEF paths count from the DEF's folder, so every LEF is
# named here by its full path; its layer map is kept
macros = sorted(set(re.findall(r"^\s*-\s+\S+\s+(fakeram\w+)", definition.read_text(), re.M)))
macro_lefs = [platform / "lef" / f"{name}.lef" for name in macros]

technology = pya.Technology()
technology.load(str(platform / "KLayout" / "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [str(path) for path in [TECH_LEF, *CELL_LEFS, *macro_lefs]]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(str(definition), options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"stream_gds: no cell {top_name} in {definition}")

# ----------------------------------------------------------------------------
# Cells from the kit's GDS
# ----------------------------------------------------------------------------

# Cell views from the LEF are cleared and filled from the kit's GDS; the vias
# that the DEF reader made stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
        cell.clear()

for path in CELL_GDS:
    layout.read(str(path))

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed_top = streamed.create_cell(top_name)
streamed_top.copy_tree(layout.cell(top_name))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

errors = []
for cell in streamed.each_cell():
    if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name):
        errors.append(f"{cell.name} has no layout")
    if cell.name != top_name and cell.parent_cells() == 0:
        errors.append(f"{cell.name} is an orphan")

empty = sorted(cell.name for cell in streamed.each_cell() if cell.is_empty())
print(f"stream_gds: {streamed.cells()} cells, {streamed_top.child_instances()} instances in {top_name}; "
      f"empty macro cells: {', '.join(empty) or 'none'}")
if errors:
    for error in errors:
        print(f"stream_gds: {error}")
    sys.exit(1)

streamed.write(str(target))
print(f"stream_gds: wrote {target}")
